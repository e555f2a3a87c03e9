#!/bin/bash
# The timing ECO's setup guard on a bad input
#
# The stage times the top on its global routes before and after its edits, and stops before
# detailed routing when the edits lose more setup than LVC_ECO_GRT_SETUP_LOSS (ps). With an
# allowance of -1000 ps, which no edit can meet, the stage must stop with FLW-973, write its
# database only as <target>_rejected.odb, and leave the real stage's database alone. It
# needs the routed top (5_4_eco with its extraction) and took 7 minutes on 12 threads.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/lvc_top/results
logs=$root/build/flow/lvc_top/logs
target=5_5_gate_bad
rm -f "$results/$target.odb" "$results/${target}_rejected.odb" "$logs/$target.log"

make -C "$root" --no-print-directory top-timing-gate-bad FLOW_THREADS=${FLOW_THREADS:-4} >"$root/build/flow/lvc_top/$target.make.log" 2>&1
status=$?
tail -5 "$logs/$target.log"

failed=0
if [ $status -eq 0 ]; then
  echo "timing_eco_gate_bad_test: the stage went on past a setup loss over the allowance"
  failed=1
fi
if ! grep -q "FLW-0*973.*timing_eco: the edits lose .* ps of setup on the global routes" "$logs/$target.log"; then
  echo "timing_eco_gate_bad_test: FLW-973 not reported"
  failed=1
fi
if grep -q "Start detail routing" "$logs/$target.log"; then
  echo "timing_eco_gate_bad_test: detailed routing started"
  failed=1
fi
if [ -e "$results/$target.odb" ] || [ ! -e "$results/${target}_rejected.odb" ]; then
  echo "timing_eco_gate_bad_test: the stage database was written, or the rejected one was not"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "timing_eco_gate_bad_test: FAIL"
  exit 1
fi
echo "timing_eco_gate_bad_test: PASS (the guard stopped the stage)"
