#!/bin/bash
# Synthesis summary
# Prints the synthesis note on cells, registers, area and slack, then the SLVT share of the netlist.
set -euo pipefail
log=$1
netlist=$2
grep -E 'FLOW-040|^(cells|registers|area|worst slack|total negative slack) ' "$log"
awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_SL /{slvt++} /^ *[A-Za-z0-9_]+_ASAP7_75t_(L|SL) /{cells++}
     END {printf "slvt share %.2f%% of %d cells\n", 100.0 * slvt / cells, cells}' "$netlist"
