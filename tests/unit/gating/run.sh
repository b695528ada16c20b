#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/unit/gating}
simulator=${SIMULATOR:?SIMULATOR must give the simulator command}
platform=${PLATFORM_DIR:-${FLOW_HOME:?PLATFORM_DIR or FLOW_HOME must give the kit}/platforms/asap7}
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"
cd "$work" || exit 1

passed=0
failed=0

# $1 name, $2 bench, $3 expected verdict (PASS or FAIL), $4 summary lines that a failure must
# show, one pattern a line, then the sources
run() {
  local name=$1 bench=$2 verdict=$3 reasons=$4 status pattern
  shift 4
  $simulator "$@" "$cells" "$here/$bench.sv" --top "$bench" > "$name.log" 2>&1
  status=$?
  if ! grep -q '^held read data' "$name.log"; then
    failed=$((failed + 1))
    echo "FAIL $name (did not run, see $work/$name.log)"
    return
  fi
  if ! grep -q "^$verdict\$" "$name.log" || { [ "$verdict" = PASS ] && [ "$status" -ne 0 ]; } \
     || { [ "$verdict" = FAIL ] && [ "$status" -eq 0 ]; }; then
    failed=$((failed + 1))
    echo "FAIL $name (expected $verdict, exit $status, see $work/$name.log)"
    return
  fi
  while read -r pattern; do
    if [ -n "$pattern" ] && ! grep -Eq "$pattern" "$name.log"; then
      failed=$((failed + 1))
      echo "FAIL $name (failed, but without '$pattern', see $work/$name.log)"
      return
    fi
  done <<< "$reasons"
  passed=$((passed + 1))
  echo "PASS $name, $verdict as it must"
}

wrong='[1-9][0-9]* wrong'
changed='[1-9][0-9]* changed'

# ROUND BUFFER
# The late gate loses the first access after reset or idle and the first of a back-to-back
# pair. A gate without test_enable misses shift edges, and a chip enable tied high lets the
# shift edges read.
round_buffer=("$root/rtl/cxe_pkg.sv" "$root/rtl/cxe_write_queue.sv" "$root/rtl/cxe_clock_gate.sv"
              "$root/rtl/cxe_round_buffer.sv" "$root/tb/macros/fakeram_256x64.sv")
run round_buffer tb_round_buffer_gating PASS "" "${round_buffer[@]}" "$root/rtl/cxe_bank_ram.sv"
run bank_ram_late_gate tb_round_buffer_gating FAIL "^reads after reset: .*, $wrong
^reads back-to-back: .*, $wrong
^reads random: .*, $wrong
^gated edges: .*, $wrong" "${round_buffer[@]}" "$root/tests/cases/bank_ram_late_gate.sv"
run bank_ram_shift_closed tb_round_buffer_gating FAIL "^shift edges: .*, $wrong" \
    "${round_buffer[@]}" "$root/tests/cases/bank_ram_shift_closed.sv"
run bank_ram_enable_tied tb_round_buffer_gating FAIL "^held read data: .*, $changed" \
    "${round_buffer[@]}" "$root/tests/cases/bank_ram_enable_tied.sv"

# ELASTIC REGISTER FILE
# The late gates lose accesses on both ports. An ungated read clock reads correctly, and only
# the edge count finds it.
elastic=("$root/rtl/cxe_clock_gate.sv" "$root/tb/macros/fakeregfile_64x64.sv")
run elastic_ram tb_elastic_ram_gating PASS "" "${elastic[@]}" "$root/rtl/cxe_elastic_ram.sv"
run elastic_ram_late_gate tb_elastic_ram_gating FAIL "^reads after reset: .*, $wrong
^reads back-to-back: .*, $wrong
^reads random: .*, $wrong
^write edges: .*, $wrong
^read edges: .*, $wrong" "${elastic[@]}" "$root/tests/cases/elastic_ram_late_gate.sv"
run elastic_ram_ungated_read tb_elastic_ram_gating FAIL "^read edges: .*, $wrong" \
    "${elastic[@]}" "$root/tests/cases/elastic_ram_ungated_read.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
