#!/bin/bash
# Memory BIST simulation with a faulty memory
#
# sim_bist_fault.txt gives a stuck-at fault in one memory model. The check must fail, and
# exactly one macro must report a fail with the fault's address as its first failing address.
# The stage is taken from SIM_STAGE (default 6_final), the top's from SIM_TOP_STAGE.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
stage=${SIM_STAGE:-6_final}
top_stage=${SIM_TOP_STAGE:-$stage}
work=$root/build/sims/bist_bad
mkdir -p "$work"
fault=$(grep -v '^#' "$root/tests/cases/sim_bist_fault.txt" | head -1)
address=$(echo "$fault" | cut -d, -f2)

echo "sim_bist_bad_test: BIST on the netlist at $stage (top at $top_stage) with fault $fault"
python3 "$root/scripts/sim/bist.py" --stage "$stage" --top-stage "$top_stage" --fault "$fault" \
  --record "$work/record.rst" >"$work/test.log" 2>&1
status=$?
grep -v "^bist: result .* 00000001 " "$work/test.log"

failed=0
if [ $status -eq 0 ]; then
  echo "sim_bist_bad_test: the check passed a faulty memory"
  failed=1
fi
failing=$(grep -c "^bist: result .* fail 1 " "$work/test.log")
if [ "$failing" -ne 1 ]; then
  echo "sim_bist_bad_test: $failing macros report a fail, expected one"
  failed=1
fi
if ! grep -q "^bist: result .* fail 1 address $address\$" "$work/test.log"; then
  echo "sim_bist_bad_test: no macro names address $address as its first fail"
  failed=1
fi
if ! grep -q "^     - $address\$" "$work/record.rst" || ! grep -q "Verdict: \*\*FAIL\*\*" "$work/record.rst"; then
  echo "sim_bist_bad_test: the run record does not show the fail"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "sim_bist_bad_test: FAIL"
  exit 1
fi
echo "sim_bist_bad_test: PASS (the check failed on one macro at address $address, status $status)"
