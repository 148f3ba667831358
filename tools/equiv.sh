#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

# Take the work folder, netlist, synthesis stages and RTL files, and the libraries from EQUIV_LIBS
work=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done
top=msf_top

# Run in the real folder with the inputs one level below, as the checker asks
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
echo "equiv: reference from ${#rtl[@]} RTL files"

# Write the reference without the scan outputs
lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out \
  --findings in/ref.found -o in/ref.v "${rtl[@]}" > ref.log 2>&1 || {
  tail -20 ref.log
  echo "equiv: FAIL, the reference could not be written"
  exit 1
}

# Copy the netlist without the scan outputs
# The chains drive scan_out, which the RTL ties low, so the port becomes an inner wire.
python3 - "$netlist" in/net.v <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
PY
cp -r "$stages" in/stages

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.found; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values open ($(grep -cE '^(x|undriven|full_case|parallel_case) ' in/ref.found) places), so any value of an x passes"
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: [$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk, pclk]"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, presetn: 0}"
  echo "reset_cycles: 4"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-900}"
  echo "report_json: report.json"
} > job.yaml
echo "equiv: checking $(basename "$netlist") against the RTL"

# Only exit 0 is a proof
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run)"
  exit 1
fi
echo "equiv: PASS"
