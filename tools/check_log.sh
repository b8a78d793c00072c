#!/usr/bin/env bash
# Fail on laypnr messages that mark a constraint gap or an unmatched name
set -euo pipefail
log=$1
faults=$(grep -E '^\[(WARNING|ERROR) STA-[0-9]+\]|^Warning: There (is|are) [0-9]+ |unconstrained|not found|matches nothing' "$log" || true)
if [ -n "$faults" ]; then
  echo "check_log: $log:"
  echo "$faults" | head -40
  exit 1
fi
echo "check_log: $log clean"
