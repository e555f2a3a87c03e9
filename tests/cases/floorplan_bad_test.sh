#!/bin/bash
# Floorplan check on a bad input
#
# The placed slice in floorplan_bad_slice.def breaks the targets on purpose: a mirrored
# tag memory off the north edge, a cell and rows in a keep-out, an event pin on the
# west edge and a report pin on M6, M7 as the top routing layer, one chain of sixteen.
# The check must fail, and it must name each fault.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
platform=$FLOW_HOME/platforms/asap7
log=$(mktemp)
trap 'rm -f $log' EXIT

echo "floorplan_bad_test: running check_floorplan on floorplan_bad_slice.def"
python3 "$root/scripts/check_floorplan.py" lvc_slice \
  --def "$cases/floorplan_bad_slice.def" \
  --lef "$platform/lef/asap7_tech_1x_201209.lef" \
  --lef "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  --lef "$root/views/ram_128x64_1r1w.lef" \
  --config "$cases/floorplan_bad_config.mk" \
  --chains "$cases/floorplan_bad_chains.txt" >"$log" 2>&1
status=$?
cat "$log"

failed=0
if [ $status -eq 0 ]; then
  echo "floorplan_bad_test: check_floorplan passed a bad floorplan"
  failed=1
fi
if ! grep -q "check_floorplan: FAIL (" "$log"; then
  echo "floorplan_bad_test: no FAIL verdict"
  failed=1
fi
for fault in "FAIL utilization" "orientation MX" "flush with the north core edge" \
             "keep-out holds" "pins on their interface's edge" "signal pins on" \
             "FAIL MAX_ROUTING_LAYER M7" "FAIL 1 scan chains" "outside the chains"; do
  if grep -q "$fault" "$log" && grep "$fault" "$log" | grep -q FAIL; then
    echo "floorplan_bad_test: found fault '$fault'"
  else
    echo "floorplan_bad_test: fault '$fault' not reported"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "floorplan_bad_test: FAIL"
  exit 1
fi
echo "floorplan_bad_test: PASS (check_floorplan failed as expected, status $status)"
