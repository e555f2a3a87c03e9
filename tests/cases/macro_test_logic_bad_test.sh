#!/bin/bash
# Macro test logic check on a broken slice netlist

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
stage=${MACRO_TEST_LOGIC_STAGE:-6_final}
work=$root/build/scripts/macro_test_logic_bad
mkdir -p "$work"

# Write the broken copies
echo "macro_test_logic_bad_test: breaking the $stage slice netlist"
if ! python3 "$root/tests/cases/macro_test_logic_break.py" --stage "$stage" --out "$work"; then
  echo "macro_test_logic_bad_test: FAIL (could not write the broken netlists)"
  exit 1
fi
input_pin=$(awk '$1 == "input" {print $2}' "$work/faults.txt")
read_pin=$(awk '$1 == "read_data" {print $2}' "$work/faults.txt")
source=$(awk '$1 == "source" {print $2}' "$work/faults.txt")

# Run the check on the slice alone, since every fault is inside it
failed=0
for case in unchanged input read_data; do
  netlist=$work/$case.v
  if [ $case = unchanged ]; then
    netlist=$source
  fi
  echo "macro_test_logic_bad_test: checking the $case netlist"
  python3 "$root/scripts/macro_test_logic.py" --slice-only --slice-netlist "$netlist" \
    --report "$work/$case.txt" >"$work/$case.log" 2>&1
  echo $? >"$work/$case.status"
  grep -v '^FAIL' "$work/$case.log"
  grep '^FAIL' "$work/$case.log" | sort >"$work/$case.findings"
done

# Check the unchanged netlist
if [ "$(cat "$work/unchanged.status")" -ne 0 ]; then
  count=$(wc -l <"$work/unchanged.findings")
  echo "macro_test_logic_bad_test: the unchanged netlist fails the check itself ($count findings)"
  failed=1
fi

# Check each broken netlist for its own finding and nothing more
expected_input="FAIL lvc_slice $input_pin: 2 gates of test logic on a functional path into the pin"
expected_read="FAIL lvc_slice $read_pin: 1 gate of test logic on a read-data path"
for case in input read_data; do
  expected=$expected_input
  if [ $case = read_data ]; then
    expected=$expected_read
  fi
  if [ "$(cat "$work/$case.status")" -eq 0 ]; then
    echo "macro_test_logic_bad_test: the check passed the $case netlist"
    failed=1
  fi
  if ! grep -qF "$expected" "$work/$case.findings"; then
    echo "macro_test_logic_bad_test: the $case netlist did not give: $expected"
    failed=1
  fi
  if ! grep -vF "$expected" "$work/$case.findings" | cmp -s - "$work/unchanged.findings"; then
    echo "macro_test_logic_bad_test: the $case netlist gave findings beyond its fault"
    failed=1
  fi
  grep -F "$expected" "$work/$case.findings"
done

if [ $failed -ne 0 ]; then
  echo "macro_test_logic_bad_test: FAIL"
  exit 1
fi
echo "macro_test_logic_bad_test: PASS (the check failed on both faults and passed the unchanged netlist)"
