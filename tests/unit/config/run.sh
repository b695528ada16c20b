#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/unit/config}
simulator=${SIMULATOR:?SIMULATOR must give the simulator command}
source=$(cd "${SOURCE:?SOURCE must give the patched RTL folder}" && pwd)
cells=${CELLS:-}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$work" || exit 1

passed=0
failed=0

# $1 name, $2 expected verdict (PASS or FAIL), $3 the configuration crossing's source
run() {
  local name=$1 verdict=$2 crossing=$3
  if ! $simulator $cells "$source/rtl/cxe_sync_bit.sv" "$source/rtl/cxe_reset_sync.sv" "$crossing" \
       "$here/tb_config_copy.sv" --top tb_config_copy > "$name.log" 2>&1 \
     && ! grep -q ' checks, ' "$name.log"; then
    failed=$((failed + 1))
    echo "FAIL $name (did not run, see $work/$name.log)"
    return
  fi
  if grep -q "^$verdict\$" "$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name, $verdict as it must ($(grep -m1 ' checks, ' "$name.log"))"
  else
    failed=$((failed + 1))
    echo "FAIL $name (expected $verdict, see $work/$name.log)"
  fi
}

# CONFIGURATION COPY
# The release's crossing must pass. A copy that starts on every transfer must fail.
run config_copy PASS "$source/rtl/cxe_cfg_cdc.sv"
sed 's/cfg_start <= cfg_take & cfg_held\[CFG_BITS-1\];/cfg_start <= cfg_take;/' "$source/rtl/cxe_cfg_cdc.sv" \
  > "$work/cxe_cfg_cdc_start_every_copy.sv"
if cmp -s "$source/rtl/cxe_cfg_cdc.sv" "$work/cxe_cfg_cdc_start_every_copy.sv"; then
  failed=$((failed + 1))
  echo "FAIL config_copy_start_every_copy (the bad input could not be made)"
else
  run config_copy_start_every_copy FAIL "$work/cxe_cfg_cdc_start_every_copy.sv"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
