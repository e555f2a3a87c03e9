#!/bin/bash
# The slice's rail via stacks (flow/scripts/rail_vias.tcl), on a bad input
#
# With 2 um of clearance every one of the 40 crossings without a stack is blocked by some
# other net's shape, over the 19 that may stay without one. The stage must stop with
# FLW-1014 and write no database. It needs the slice's ECO database (5_4_eco).

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/lvc_slice/results
logs=$root/build/flow/lvc_slice/logs
target=5_5_rail_vias_bad
rm -f "$results/$target.odb" "$logs/$target.log"

make -C "$root" --no-print-directory slice-rail-vias-bad FLOW_THREADS=${FLOW_THREADS:-2} >"$root/build/flow/lvc_slice/$target.make.log" 2>&1
status=$?
tail -3 "$logs/$target.log"

failed=0
if [ $status -eq 0 ]; then
  echo "rail_vias_bad_test: the stage went on with every crossing blocked"
  failed=1
fi
if ! grep -q "FLW-0*1014.*rail_vias: 40 crossings left without a stack, over the 19 allowed" "$logs/$target.log"; then
  echo "rail_vias_bad_test: FLW-1014 not reported for 40 blocked crossings"
  failed=1
fi
if [ -e "$results/$target.odb" ]; then
  echo "rail_vias_bad_test: a database was written"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "rail_vias_bad_test: FAIL"
  exit 1
fi
echo "rail_vias_bad_test: PASS (the stage stopped with every crossing blocked)"
