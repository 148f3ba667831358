#!/bin/bash
# Constraints that match nothing
# The layout tool warns where a query in an SDC finds no object or an exception is left with an empty
# list. Either is a constraint that matches nothing, so the log check fails on it.
set -euo pipefail
status=0
for log in "$@"; do
  if grep -E '\[WARNING STA-0(349|351|354|361|363|366)\]|does nothing: one of its lists is empty|\[SDC-002\]' "$log"; then
    echo "log: FAIL, $log has constraints that match nothing"
    status=1
  else
    echo "log: $log has no unmatched constraint"
  fi
done
exit $status
