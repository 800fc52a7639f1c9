#!/usr/bin/env bash
# rebuilds the block to GDS, runs the project's own checks and the sign-off
# command, and prints one line of totals; a failing step does not stop the
# steps after it, so every miss of one run is known
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-run

steps=(final handoff handoff-selftest xcheck assertions flow-check flow-check-final clock-check open-check layer-check trunk-report scan-check checks-selftest)
passed=0
failed=0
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
