#!/bin/bash
# Top floorplan check on a bad input
#
# The placed top in floorplan_bad_top.def breaks the channel targets on purpose: one
# channel of 14.04 um between slices 3 and 4, and a row with a flop in the channel above
# slice 0. The check must fail, and it must name each fault.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
platform=$FLOW_HOME/platforms/asap7
log=$(mktemp)
trap 'rm -f $log' EXIT

echo "floorplan_bad_top_test: running check_floorplan on floorplan_bad_top.def"
python3 "$root/scripts/check_floorplan.py" lvc_top \
  --def "$cases/floorplan_bad_top.def" \
  --lef "$platform/lef/asap7_tech_1x_201209.lef" \
  --lef "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  --lef "$cases/floorplan_bad_top_slice.lef" \
  --config "$cases/floorplan_bad_top_config.mk" >"$log" 2>&1
status=$?
cat "$log"

failed=0
if [ $status -eq 0 ]; then
  echo "floorplan_bad_top_test: check_floorplan passed a bad floorplan"
  failed=1
fi
if ! grep -q "check_floorplan: FAIL (" "$log"; then
  echo "floorplan_bad_top_test: no FAIL verdict"
  failed=1
fi
for fault in "FAIL channel 14.04 um" "holds 1 cells and 1 rows"; do
  if grep "$fault" "$log" | grep -q FAIL; then
    echo "floorplan_bad_top_test: found fault '$fault'"
  else
    echo "floorplan_bad_top_test: fault '$fault' not reported"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "floorplan_bad_top_test: FAIL"
  exit 1
fi
echo "floorplan_bad_top_test: PASS (check_floorplan failed as expected, status $status)"
