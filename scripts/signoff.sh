#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-run

steps=(final handoff handoff-selftest xcheck assertions flow-check flow-check-final clock-check open-check layer-check trunk-report scan-check checks-selftest)
passed=0
failed=0

# every step runs, so that one run shows every miss
for step in "${steps[@]}"; do
  echo "=== $step"
  if make --no-print-directory "$step" > >(tee "build/signoff-run/$step.log") 2>&1; then
    echo "=== $step: PASS"
    passed=$((passed + 1))
  else
    echo "=== $step: FAIL"
    failed=$((failed + 1))
  fi
done

echo "=== signoff"
if signoff run signoff/nakhodka_drm.toml -j "${SIGNOFF_JOBS:-8}" "$@" > >(tee build/signoff-run/signoff.log) 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
