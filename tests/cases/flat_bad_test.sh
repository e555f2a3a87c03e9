#!/bin/bash
# Flat timing on a bad input
#
# flat_bad_delay.tcl sets two boundary delays after the constraints are read. The check
# must fail and must report each path over its budget. Without a sign-off run of both
# levels, FLAT_SLICE and FLAT_TOP name view folders (make flat-views), and FLAT_OPTIONS
# gives --ideal-clocks for a layout before its clock tree.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
slice=${FLAT_SLICE:-$root/build/signoff/lvc_slice}
top=${FLAT_TOP:-$root/build/signoff/lvc_top}
work=$root/build/scripts/flat_bad
log=$(mktemp)
trap 'rm -f $log' EXIT
failed=0

# Run on a view folder that does not exist
echo "flat_bad_test: running flat timing on a missing top"
python3 "$root/scripts/flat.py" timing --slice "$slice" --top "$cases/no_such_views" \
  --work "$work" --modes func --corners SS ${FLAT_OPTIONS:-} >"$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 0 ] || ! grep -q "FAIL (cannot run: .*no_such_views/layout/final.v is missing" "$log"; then
  echo "flat_bad_test: a missing top view was not reported"
  failed=1
fi

# Run with the slow paths
echo "flat_bad_test: running flat timing with flat_bad_delay.tcl"
python3 "$root/scripts/flat.py" timing --slice "$slice" --top "$top" --work "$work" \
  --modes func --corners SS --after-sdc "$cases/flat_bad_delay.tcl" ${FLAT_OPTIONS:-} >"$log" 2>&1
status=$?
cat "$log"
report=$work/timing_func_SS.txt
if [ $status -eq 0 ]; then
  echo "flat_bad_test: flat timing passed a bad input"
  failed=1
fi
for budget in "over the top's 610 ps" "over the slice's 200 ps"; do
  if grep -q "FAIL .*$budget" "$log"; then
    echo "flat_bad_test: found '$budget'"
  else
    echo "flat_bad_test: '$budget' not reported"
    failed=1
  fi
done
top_part=$(awk '$1 == "boundary" && $2 == "g_slice[0].u_slice/bcast_valid" {print $5}' "$report" 2>/dev/null)
slice_part=$(awk '$1 == "boundary" && $2 == "g_slice[5].u_slice/evt_trigger[0]" {print $7}' "$report" 2>/dev/null)
echo "flat_bad_test: slice 0 bcast_valid top part ${top_part:-missing} ps, slice 5 evt_trigger[0] slice part ${slice_part:-missing} ps"
if ! awk -v value="${top_part:-0}" 'BEGIN {exit !(value > 700)}'; then
  echo "flat_bad_test: the slow broadcast wire is not over 700 ps"
  failed=1
fi
if ! awk -v value="${slice_part:-0}" 'BEGIN {exit !(value > 300)}'; then
  echo "flat_bad_test: the slow output buffer is not over 300 ps"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "flat_bad_test: FAIL"
  exit 1
fi
echo "flat_bad_test: PASS (flat timing failed as expected)"
