#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check

steps=(model-test cases-check bench-mutants xcheck assertions assertions-lanes derates-selftest place flow-check flow-check-selftest early)
passed=0
failed=0

# every step runs, so that a failing step hides none after it
for step in "${steps[@]}"; do
  echo "=== $step"
  if make --no-print-directory "$step" > >(tee "build/check/$step.log") 2>&1; then
    echo "=== $step: PASS"
    passed=$((passed + 1))
  else
    echo "=== $step: FAIL"
    failed=$((failed + 1))
  fi
done

echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
