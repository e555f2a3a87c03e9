#!/bin/bash
# Scan port proof on a broken slice netlist
#
# scan_ports_break.py swaps SI and D on the flop behind scan_in[5] and gives the flop behind
# scan_in[9] an enable from its own D net. The proof must report the D pin, the chain that then reaches no scan input, and the enable, and
# nothing else.
# The stage is taken from SCAN_PORTS_STAGE (default 6_final).

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
stage=${SCAN_PORTS_STAGE:-6_final}
work=$root/build/scripts/scan_ports_bad
mkdir -p "$work"

if ! python3 "$root/tests/cases/scan_ports_break.py" --stage "$stage" --out "$work/lvc_slice.v"; then
  echo "scan_ports_bad_test: FAIL (could not write the broken netlist)"
  exit 1
fi
python3 "$root/scripts/scan_ports.py" --slice-only --slice-netlist "$work/lvc_slice.v" >"$work/test.log" 2>&1
status=$?
cat "$work/test.log"

failed=0
if [ $status -eq 0 ]; then
  echo "scan_ports_bad_test: the proof passed a broken netlist"
  failed=1
fi
if ! grep -q "^FAIL lvc_slice scan_in\[5\]: reaches .*/D (" "$work/test.log"; then
  echo "scan_ports_bad_test: scan_in[5] into a D pin not reported"
  failed=1
fi
if ! grep -q "^FAIL lvc_slice scan_in\[5\]: reaches no scan data input" "$work/test.log"; then
  echo "scan_ports_bad_test: scan_in[5] reaching no scan input not reported"
  failed=1
fi
if ! grep -q "^FAIL lvc_slice .*/SE: enable comes from .*, not from scan_en" "$work/test.log"; then
  echo "scan_ports_bad_test: the enable not from scan_en not reported"
  failed=1
fi
if [ "$(grep -c '^FAIL lvc_slice' "$work/test.log")" -ne 3 ]; then
  echo "scan_ports_bad_test: expected exactly three findings"
  failed=1
fi
if ! grep -q "^scan-ports: FAIL (3 findings)" "$work/test.log"; then
  echo "scan_ports_bad_test: no FAIL verdict"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "scan_ports_bad_test: FAIL"
  exit 1
fi
echo "scan_ports_bad_test: PASS (the proof failed on both faults, status $status)"
