#!/bin/bash
# Unit benches of the merge array, the CRC accumulator and the framer-to-parser link, each on the
# RTL and on a bad input that it must reject.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/unit/datapath}
simulator=${SIMULATOR:?SIMULATOR must give the simulator command}
rtl=$root/rtl
mkdir -p "$work"
cd "$work" || exit 1

python3 "$here/merge_reference.py" --output merge.vec || exit 1
python3 "$here/crc32_vectors.py" --output crc.vec || exit 1

# BAD INPUTS
# merge_bad.vec and crc_bad.vec change one bit of one expected word; crc32_matrix_bad.sv flips
# one bit of one mask of the CRC matrix, which the link bench's own CRC model must catch.
python3 - <<'EOF' || exit 1
def flip_expected(source, target, line_number, column):
    lines = open(source).read().splitlines()
    fields = lines[line_number].split()
    fields[column] = f"{int(fields[column], 16) ^ 1:0{len(fields[column])}x}"
    lines[line_number] = " ".join(fields)
    open(target, "w").write("\n".join(lines) + "\n")

flip_expected("merge.vec", "merge_bad.vec", 100, 4)
flip_expected("crc.vec", "crc_bad.vec", 0, 2)
EOF
sed 's/64'"'"'hCEE3D50174482112/64'"'"'hCEE3D50174482113/' "$rtl/cxe_crc32_matrix.sv" > crc32_matrix_bad.sv
if cmp -s "$rtl/cxe_crc32_matrix.sv" crc32_matrix_bad.sv; then
  echo "FAIL the CRC matrix mask to change was not found"
  exit 1
fi

passed=0
failed=0

# $1 name, $2 expected verdict (PASS or FAIL), $3 the line that shows the bench ran to its
# end, then the simulator's arguments
run() {
  local name=$1 verdict=$2 ran=$3 status
  shift 3
  $simulator "$@" > "$name.log" 2>&1
  status=$?
  if ! grep -Eq "$ran" "$name.log"; then
    failed=$((failed + 1))
    echo "FAIL $name (did not run to its end, see $work/$name.log)"
    return
  fi
  if grep -q "^$verdict\$" "$name.log" && { [ "$verdict" = FAIL ] || [ "$status" -eq 0 ]; }; then
    passed=$((passed + 1))
    echo "PASS $name, $verdict as it must ($(grep -Em1 "$ran" "$name.log"))"
  else
    failed=$((failed + 1))
    echo "FAIL $name (expected $verdict, exit $status, see $work/$name.log)"
  fi
}

merge_files=("$rtl/cxe_pkg.sv" "$here/clock_gate_model.sv" "$rtl/cxe_fp32_add.sv" "$rtl/cxe_fp32_minmax.sv"
             "$rtl/cxe_merge_lane.sv" "$rtl/cxe_merge_array.sv" "$here/tb_merge_array.sv" --top tb_merge_array)
merge_ran='^merge lanes=[48]: [1-9][0-9]* beats'
run merge8 PASS "$merge_ran" "${merge_files[@]}" +vectors=merge.vec -GMERGE_LANES=8
run merge4 PASS "$merge_ran" "${merge_files[@]}" +vectors=merge.vec -GMERGE_LANES=4
run merge8_bad_vector FAIL "$merge_ran" "${merge_files[@]}" +vectors=merge_bad.vec -GMERGE_LANES=8

crc_ran='^crc: [1-9][0-9]* frames'
run crc PASS "$crc_ran" "$rtl/cxe_crc32_matrix.sv" "$rtl/cxe_crc32_acc.sv" "$here/tb_crc32_acc.sv" \
    --top tb_crc32_acc +vectors=crc.vec
run crc_bad_vector FAIL "$crc_ran" "$rtl/cxe_crc32_matrix.sv" "$rtl/cxe_crc32_acc.sv" "$here/tb_crc32_acc.sv" \
    --top tb_crc32_acc +vectors=crc_bad.vec

link_ran='^tb_parser_framer: [0-9]+ errors'
link_files=("$rtl/cxe_pkg.sv" "$here/clock_gate_model.sv" "$rtl/cxe_crc32_acc.sv" "$rtl/cxe_parser.sv"
            "$rtl/cxe_framer.sv" "$here/tb_parser_framer.sv" --top tb_parser_framer)
run link PASS "$link_ran" "$rtl/cxe_crc32_matrix.sv" "${link_files[@]}"
run link_bad_crc_matrix FAIL "$link_ran" crc32_matrix_bad.sv "${link_files[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
