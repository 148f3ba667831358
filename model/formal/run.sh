#!/bin/sh
# Proofs of the mutant survivors

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
rtl=$root/rtl

for tool in sby yosys yices-smt2; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "formal: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$build" || exit 2

failed=0

# Copy an RTL module under a new name with one change, and fail if the change
# no longer matches
mutant() {
  source=$1
  module=$2
  edit=$3
  output=$4
  sed -e "s/^module $module\\b/module ${module}_mutant/" -e "$edit" "$source" > "$output" || return 1
  if [ "$(diff "$source" "$output" | grep -c '^>')" -ne 2 ]; then
    echo "formal: the mutant of $module no longer matches its line" >&2
    return 1
  fi
}

# Run one proof: name, expected result (pass or fail), mode, depth, top,
# defines, then the source files
check() {
  name=$1
  expect=$2
  mode=$3
  depth=$4
  top=$5
  defines=$6
  shift 6
  echo "formal: $name"
  work=$build/$name
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    printf 'read_slang %s' "$defines"
    for file in "$@"; do
      printf ' %s' "$(basename "$file")"
    done
    echo " --top $top"
    echo "prep -top $top"
    echo "setundef -zero -init"
    echo
    echo "[files]"
    for file in "$@"; do
      echo "$file"
    done
  } > "$build/$name.sby"
  start=$(date +%s)
  sby -f -d "$work" "$build/$name.sby" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    result=pass
  elif grep -q 'DONE (FAIL' "$build/$name.log"; then
    result=fail
  else
    result=error
  fi
  if [ "$result" = "$expect" ]; then
    echo "formal: $name $result as expected, ${seconds} s"
  else
    echo "formal: $name FAILED: $result, expected $expect; see $build/$name.log" >&2
    grep -E 'failed assertion|ERROR' "$build/$name.log" | head -5 >&2
    failed=1
  fi
}

# APB ready register that ignores the reset
mutant "$rtl/msf_apb.sv" msf_apb "s/^      ready <= 1'b0;/      ready <= finish;/" "$build/msf_apb_mutant.sv" || failed=1
apb_files="$rtl/msf_sync.sv $rtl/msf_reset_sync.sv $rtl/msf_apb.sv $build/msf_apb_mutant.sv $here/apb_ready_reset.sv"
check apb_ready pass prove 12 apb_ready_reset "" $apb_files
check apb_ready_reached pass cover 12 apb_ready_reset "" $apb_files
check apb_ready_short_pulse fail prove 12 apb_ready_reset "-DSHORT_PULSES" $apb_files

if [ "$failed" -ne 0 ]; then
  echo "formal: FAILED"
  exit 1
fi
echo "formal: all proofs gave the expected result"
