#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/unit/control}
simulator=${SIMULATOR:?SIMULATOR must give the simulator command}
mkdir -p "$work"
cd "$work" || exit 1

passed=0
failed=0

# $1 name, $2 expected verdict (PASS or FAIL), then the sources and defines
run() {
  local name=$1 verdict=$2
  shift 2
  if ! $simulator "$@" "$here/tb_ready_select.sv" --top tb_ready_select > "$name.log" 2>&1 \
     && ! grep -q 'picks checked' "$name.log"; then
    failed=$((failed + 1))
    echo "FAIL $name (did not run, see $work/$name.log)"
    return
  fi
  if grep -q "^$verdict\$" "$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name, $verdict as it must ($(grep -m1 'picks checked' "$name.log"))"
  else
    failed=$((failed + 1))
    echo "FAIL $name (expected $verdict, see $work/$name.log)"
  fi
}

# READY-SELECT
# The RTL must pass, and each copy with ahead[2] stuck at 0 in the round-robin order must fail.
run ready_select PASS "$root/rtl/cxe_ready_select.sv"
run ready_select_stuck_left FAIL "$root/tests/cases/ready_select_ahead2_stuck.sv"
run ready_select_stuck_right FAIL -DSTUCK_RIGHT "$root/tests/cases/ready_select_ahead2_stuck.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
