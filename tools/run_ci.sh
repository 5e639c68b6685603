#!/usr/bin/env bash
# ============================================================================
# run_ci.sh: runs the CI steps and counts the results
# ============================================================================
# Usage: tools/run_ci.sh STEP...   (each STEP is a make target)

set -u
cd "$(dirname "$0")/.."

LOG_DIR=${LOG_DIR:-build/ci}
mkdir -p "$LOG_DIR"

passed=0
failed=0
failed_steps=""

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$LOG_DIR/$step.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
  fi
  printf '%-4s  %-20s %5d s  %s\n' "$status" "$step" $(( $(date +%s) - start )) "$LOG_DIR/$step.log"

  # The last lines of a failed step go to the CI log as well
  if [ "$status" = FAIL ]; then
    tail -n 30 "$LOG_DIR/$step.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
