#!/usr/bin/env bash
# ============================================================================
# timed_part.sh: runs one part of the sign-off and prints its wall time
# ============================================================================
# Usage: tools/timed_part.sh NAME COMMAND...

set -u
name=$1
shift

start=$(date +%s)
echo "part $name: started $(date -u +%H:%M:%S)"
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  result=passed
else
  result="failed ($status)"
fi
echo "part $name: $result after $(( $(date +%s) - start )) s"
exit "$status"
