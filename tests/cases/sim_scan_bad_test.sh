#!/bin/bash
# Scan shift simulation on a broken chain
#
# sim_scan_skip_flop.py writes the slice netlist with flop 99 of chain 5 left out of its
# chain. The check must fail on scan_out[5] and on the flops of chain 5 from 99 on, and on
# no other chain. The stage is taken from SIM_STAGE (default 6_final).

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
stage=${SIM_STAGE:-6_final}
work=$root/build/sims/scan_bad
mkdir -p "$work"

echo "sim_scan_bad_test: breaking chain 5 of the slice netlist at $stage"
if ! python3 "$root/tests/cases/sim_scan_skip_flop.py" --stage "$stage" --out "$work/lvc_slice.v"; then
  echo "sim_scan_bad_test: FAIL (could not write the broken netlist)"
  exit 1
fi

python3 "$root/scripts/sim/scan_shift.py" --level lvc_slice --stage "$stage" \
  --netlist "$work/lvc_slice.v" --out "$work" >"$work/test.log" 2>&1
status=$?
cat "$work/test.log"

failed=0
if [ $status -eq 0 ]; then
  echo "sim_scan_bad_test: the check passed a broken chain"
  failed=1
fi
if ! grep -q "^FAIL scan_out\[5\] at cycle" "$work/test.log"; then
  echo "sim_scan_bad_test: scan_out[5] not reported"
  failed=1
fi
if grep "^FAIL scan_out" "$work/test.log" | grep -qv "^FAIL scan_out\[5\]"; then
  echo "sim_scan_bad_test: a sound chain was reported"
  failed=1
fi
if ! grep -q "^FAIL chain 5 flop 99:" "$work/test.log" && ! grep -q "^FAIL chain 5 flop 100:" "$work/test.log"; then
  echo "sim_scan_bad_test: the flops of chain 5 behind the break not reported"
  failed=1
fi
if grep "^FAIL chain" "$work/test.log" | grep -qv "^FAIL chain 5 flop"; then
  echo "sim_scan_bad_test: a flop of a sound chain was reported"
  failed=1
fi
if ! grep -q "^sim-scan: FAIL (lvc_slice" "$work/test.log"; then
  echo "sim_scan_bad_test: no FAIL verdict"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "sim_scan_bad_test: FAIL"
  exit 1
fi
echo "sim_scan_bad_test: PASS (the check failed on chain 5 alone, status $status)"
