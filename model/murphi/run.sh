#!/bin/sh
# Protocol models of the seamless merge

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
cc=${CC:-cc}

# check the tools
for tool in rumur "$cc"; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$build" || exit 2

failed=0

# check one configuration: name, model file, sed script for its constants
check() {
  name=$1
  source=$2
  edits=$3
  echo "model: $name"
  sed "$edits" "$source" > "$build/$name.m" || { failed=1; return; }

  # A constant that the edit no longer finds would leave the wrong size.
  if [ -n "$edits" ] && cmp -s "$source" "$build/$name.m"; then
    echo "model: $name FAILED, its constants were not found" >&2
    failed=1
    return
  fi
  if ! rumur --quiet --value-type int32_t --threads "$threads" --pack-state off \
       "$build/$name.m" --output "$build/$name.c"; then
    echo "model: $name FAILED to generate" >&2
    failed=1
    return
  fi
  if ! "$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "model: $name FAILED to compile" >&2
    failed=1
    return
  fi
  start=$(date +%s)
  "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1)
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model: $name passed, $states, ${seconds} s"
  else
    echo "model: $name FAILED, see $build/$name.log" >&2
    sed -n '/error trace for the error/,+3p' "$build/$name.log" >&2
    failed=1
  fi
}

messages=$here/merge_messages.m
pipeline=$here/merge_pipeline.m

# message model at three resync counts
check messages_r2 "$messages" ''
check messages_r1 "$messages" 's/^  RESYNC: 2;/  RESYNC: 1;/; s/^  DROP_LIMIT: 5;/  DROP_LIMIT: 4;/'
check messages_r3 "$messages" 's/^  RESYNC: 2;/  RESYNC: 3;/; s/^  DROP_LIMIT: 5;/  DROP_LIMIT: 6;/'

# pipeline model: two ports with every input timing, then three ports that
# fill the write-back buffer
check pipeline_2port "$pipeline" ''
check pipeline_3port "$pipeline" 's/^  PORTS: 2;/  PORTS: 3;/; s/^  ACTIONS: 6;/  ACTIONS: 4;/; s/^  CHOICES: 36;/  CHOICES: 64;/; s/^  PROMPT_INFO: false;/  PROMPT_INFO: true;/; s/^  OUTCOMES: 2;/  OUTCOMES: 1;/; s/^  TRACK_WAIT: true;/  TRACK_WAIT: false;/'

if [ "$failed" -ne 0 ]; then
  echo "model: FAILED"
  exit 1
fi
echo "model: all configurations passed"
