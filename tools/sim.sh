#!/bin/bash
# Gate-level simulation
# Runs a netlist from all X with the kit's cell models and no specify blocks, so the run is zero-delay.
set -euo pipefail
top=$1
list=$2
shift 2
cd "$(dirname "$list")"
exec poppy sim -nospecify --top "$top" --threads "${SIM_THREADS:-4}" -f "$(basename "$list")" "$@"
