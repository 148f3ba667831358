#!/bin/bash
# RTL lint
# Fails on a name used ahead of its declaration and on a net that nothing drives, because the
# synthesis reading of such a name can differ from the simulator's.
set -uo pipefail
top=$1
shift
log=$(mktemp)
gatesyn lint --top "$top" --ours "$(dirname "$0")/lint_boxes.sv" --empty-blackboxes "$@" > "$log" 2>&1
status=$?
found=$(grep -cE '\[(SV-003|WIR-001)' "$log")
grep -E '\[(SV-003|WIR-001)|Error' "$log" | head -20
rm -f "$log"
if [ $status -ne 0 ]; then
  echo "lint: FAIL, the reader stopped with exit $status"
  exit 1
fi
if [ "$found" -ne 0 ]; then
  echo "lint: FAIL, $found forward references or undriven nets"
  exit 1
fi
echo "lint: pass, $# files"
