#!/bin/bash
# Four-state reset check on a stop request without reset
#
# sim_xcheck_stop_reset.sed takes stop_req out of the clk reset in a copy of
# lvc_stop_logic.sv. The check must fail and name stop_req.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/sims/xcheck_bad
mkdir -p "$work"

echo "sim_xcheck_bad_test: editing a copy of rtl/lvc_stop_logic.sv"
sed -f "$root/tests/cases/sim_xcheck_stop_reset.sed" "$root/rtl/lvc_stop_logic.sv" >"$work/lvc_stop_logic.sv"
if cmp -s "$root/rtl/lvc_stop_logic.sv" "$work/lvc_stop_logic.sv"; then
  echo "sim_xcheck_bad_test: FAIL (the edit matched nothing)"
  exit 1
fi

python3 "$root/scripts/sim/xcheck.py" --out "$work" \
  --replace "rtl/lvc_stop_logic.sv=$work/lvc_stop_logic.sv" >"$work/test.log" 2>&1
status=$?
cat "$work/test.log"

if [ $status -eq 0 ]; then
  echo "sim_xcheck_bad_test: FAIL (the check passed a stop request without reset)"
  exit 1
fi
if ! grep -q "^FAIL cycle [0-9]*: stop_req is" "$work/test.log" || ! grep -q "^sim-xcheck: FAIL ([0-9]* unknown samples" "$work/test.log"; then
  echo "sim_xcheck_bad_test: FAIL (the check did not name stop_req)"
  exit 1
fi
echo "sim_xcheck_bad_test: PASS (the check failed on stop_req as expected)"
