#!/bin/sh
# SRAM view check against a misplaced pin
set -u
cd "$(dirname "$0")/.."

echo "check_views_bad: running check_views.py on tests/cases/ram_bad_pin.lef"
output=$(python3 flow/macros/check_views.py --lef tests/cases/ram_bad_pin.lef 2>&1)
status=$?
echo "$output"

# Accept only the expected rejection, not a crash or a missing file
if [ "$status" -eq 0 ]; then
    echo "check_views_bad: FAIL: the check passed a LEF with a misplaced pin"
    exit 1
fi
if ! echo "$output" | grep -q "check_views: FAIL: LEF: pins dout1\[4\] and dout1\[5\] are 0.048 um apart"; then
    echo "check_views_bad: FAIL: the check did not report the misplaced pin"
    exit 1
fi
echo "check_views_bad: PASS"
