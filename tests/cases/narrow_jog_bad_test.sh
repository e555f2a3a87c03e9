#!/bin/bash
# The narrowing of same-net gaps (flow/scripts/narrow_jog.tcl), on a bad input
#
# With a gap limit of 200 nm, pieces of ruled nets face each other across gaps that no
# piece drawn at the layer's width can clear (192 nm tracks). The stage must stop with
# FLW-1010 and write no database. It needs the fourth timing ECO's database (5_11_fix).

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/lvc_top/results
logs=$root/build/flow/lvc_top/logs
target=5_12_narrow_bad
rm -f "$results/$target.odb" "$logs/$target.log"

make -C "$root" --no-print-directory top-narrow-bad FLOW_THREADS=${FLOW_THREADS:-4} >"$root/build/flow/lvc_top/$target.make.log" 2>&1
status=$?
tail -3 "$logs/$target.log"

failed=0
if [ $status -eq 0 ]; then
  echo "narrow_jog_bad_test: the stage went on with gaps it could not clear"
  failed=1
fi
if ! grep -q "FLW-0*1010.*narrow_jog: .* narrowed at .* still leaves" "$logs/$target.log"; then
  echo "narrow_jog_bad_test: FLW-1010 not reported"
  failed=1
fi
if [ -e "$results/$target.odb" ]; then
  echo "narrow_jog_bad_test: a database was written"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "narrow_jog_bad_test: FAIL"
  exit 1
fi
echo "narrow_jog_bad_test: PASS (the stage stopped on a gap it could not clear)"
