#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/unit/datapath}
rtl=$root/rtl
mkdir -p "$work"
cd "$work" || exit 1

python3 "$here/merge_reference.py" --output merge.vec || exit 1
python3 "$here/crc32_vectors.py" --output crc.vec || exit 1

passed=0
failed=0

run() {
  local name=$1 top=$2 args=$3
  shift 3
  if verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "obj_$name" "$@" > "$name.build.log" 2>&1 \
     && "./obj_$name/V$top" $args > "$name.log" 2>&1 \
     && grep -q '^PASS$' "$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $work/$name.log)"
  fi
}

merge_files=("$rtl/cxe_pkg.sv" "$here/clock_gate_model.sv" "$rtl/cxe_fp32_add.sv" "$rtl/cxe_fp32_minmax.sv"
             "$rtl/cxe_merge_lane.sv" "$rtl/cxe_merge_array.sv" "$here/tb_merge_array.sv")
run merge8 tb_merge_array +vectors=merge.vec -GMERGE_LANES=8 "${merge_files[@]}"
run merge4 tb_merge_array +vectors=merge.vec -GMERGE_LANES=4 "${merge_files[@]}"
run crc tb_crc32_acc +vectors=crc.vec "$rtl/cxe_crc32_matrix.sv" "$rtl/cxe_crc32_acc.sv" "$here/tb_crc32_acc.sv"
run link tb_parser_framer "" "$rtl/cxe_pkg.sv" "$here/clock_gate_model.sv" "$rtl/cxe_crc32_matrix.sv" \
    "$rtl/cxe_crc32_acc.sv" "$rtl/cxe_parser.sv" "$rtl/cxe_framer.sv" "$here/tb_parser_framer.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
