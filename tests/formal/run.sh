#!/usr/bin/env bash
# Proves every survivor and checks that each proof fails on its broken mutation
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
passed=0
failed=0

# The clipping proofs read the patched copy, which is brought up to date
# first. If that fails, they are not run on an older copy.
patched=1
if ! output=$(make -C "$root" --no-print-directory clipping-source 2>&1); then
  echo "$output" | tail -5
  echo "FAIL make clipping-source"
  failed=$((failed + 1))
  patched=0
fi

for folder in "$here"/*/; do
  name=$(basename "$folder")
  if [ -f "$folder/source" ] && [ "$patched" -eq 0 ]; then
    echo "FAIL $name: no up-to-date patched copy"
    failed=$((failed + 1))
    continue
  fi

  # A folder with its own driver proves its units and refutes its broken
  # mutations itself.
  if [ -x "$folder/prove.sh" ]; then
    if "$folder/prove.sh"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    continue
  fi

  if "$here/prove.sh" "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi

  # The proof must also refute a mutation that changes the ports. Only a
  # counterexample or a failed induction counts, not a run that broke down.
  if "$here/prove.sh" "$name" "$folder/broken.diff" 2>&1 | grep -E "^FAIL $name: (miter|matching) (FAIL|UNKNOWN|unproven)"; then
    echo "PASS $name: broken.diff refuted"
    passed=$((passed + 1))
  else
    echo "FAIL $name: broken.diff not refuted"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
