#!/bin/bash
# The timing ECO's list of nets to route again, on a bad input
#
# LVC_ECO_STRIP_NETS names nets whose wires the stage strips and routes again whatever its
# edits. A name that is not in the block must stop the stage at the start with FLW-974,
# before any edit, and no database may be written. The list given here holds one net of
# the top and one name that is in no block. It needs the routed top (5_4_eco).

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/lvc_top/results
logs=$root/build/flow/lvc_top/logs
target=5_5_strip_bad
rm -f "$results/$target.odb" "$results/${target}_rejected.odb" "$logs/$target.log"

make -C "$root" --no-print-directory top-timing-strip-bad FLOW_THREADS=${FLOW_THREADS:-4} >"$root/build/flow/lvc_top/$target.make.log" 2>&1
status=$?
tail -3 "$logs/$target.log"

failed=0
if [ $status -eq 0 ]; then
  echo "timing_eco_strip_bad_test: the stage went on with a net that is not in the block"
  failed=1
fi
if ! grep -q "FLW-0*974.*timing_eco: no net lvc_no_such_net, which LVC_ECO_STRIP_NETS names" "$logs/$target.log"; then
  echo "timing_eco_strip_bad_test: FLW-974 not reported for lvc_no_such_net"
  failed=1
fi
if grep -q "GRT-\|timing_eco: on the global routes\|timing_eco: with the extracted" "$logs/$target.log"; then
  echo "timing_eco_strip_bad_test: the stage did work before the check"
  failed=1
fi
if [ -e "$results/$target.odb" ] || [ -e "$results/${target}_rejected.odb" ]; then
  echo "timing_eco_strip_bad_test: a database was written"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "timing_eco_strip_bad_test: FAIL"
  exit 1
fi
echo "timing_eco_strip_bad_test: PASS (the stage stopped on the unknown net)"
