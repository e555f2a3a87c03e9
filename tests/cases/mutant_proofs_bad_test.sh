#!/bin/bash
# Mutant proofs on non-equivalent variants

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
log=$(mktemp)
trap 'rm -f $log' EXIT
failed=0

# Run the variants
# drain_done0 breaks the hold of DRAIN_DONE, which only a drain reaches, so its counterexample
# must be a trace from reset.
echo "mutant_proofs_bad_test: the non-equivalent variants"
python3 "$root/scripts/mutant_proofs.py" --mutant vector94 --mutant free_first1 \
  --mutant drain_done0 >"$log" 2>&1
status=$?
cat "$log"

if [ $status -eq 0 ]; then
  echo "mutant_proofs_bad_test: the script passed the non-equivalent variants"
  failed=1
fi
for pattern in "^NOT PROVED vector94 (.*): counterexample found; onehot" \
               "^NOT PROVED free_first1 (.*): counterexample found; .*entry_valid\.d" \
               "^NOT PROVED drain_done0 .*: counterexample found at step [0-9]* from reset; drain_state\.d" \
               "^mutant-proofs: FAIL (3 of 3 not proved"; do
  if grep -q "$pattern" "$log"; then
    echo "mutant_proofs_bad_test: found '$pattern'"
  else
    echo "mutant_proofs_bad_test: '$pattern' not reported"
    failed=1
  fi
done
if grep -q "check could not run\|^PROVED" "$log"; then
  echo "mutant_proofs_bad_test: a variant was proved or its check could not run"
  failed=1
fi

# Run the real list
echo "mutant_proofs_bad_test: the listed mutants"
python3 "$root/scripts/mutant_proofs.py" >"$log" 2>&1
status=$?
cat "$log"

if [ $status -ne 0 ]; then
  echo "mutant_proofs_bad_test: the listed mutants were not all proved (status $status)"
  failed=1
fi
for pattern in "^PROVED 11 " "^PROVED 94 (.*): k-induction from reset" \
               "^mutant-proofs: PASS (2 of 2 proved"; do
  if ! grep -q "$pattern" "$log"; then
    echo "mutant_proofs_bad_test: '$pattern' not reported"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "mutant_proofs_bad_test: FAIL"
  exit 1
fi
echo "mutant_proofs_bad_test: PASS (a counterexample for each variant, the listed mutants proved)"
