#!/bin/bash
set -euo pipefail

if [[ $# -lt 5 ]]; then
  echo "usage: stage.sh NAME OUTPUT SETTINGS INPUT... -- COMMAND..." >&2
  exit 2
fi

name=$1
output=$2
settings=$3
shift 3

inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: no command for $name" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stage.sh: $name needs $input, which does not exist" >&2
    exit 1
  fi
done

# A stage is redone when its settings or the content of an input change,
# whatever the files' dates.
stamp=$RESULTS/$name.stamp
# Paths inside the checkout are hashed relative to it, so that a second
# checkout of the same commit finds its stages up to date.
hash=$( { printf '%s\n' "$settings"; sha256sum "${inputs[@]}" | sed "s|$PWD/||"; } | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && -f $output && $(cat "$stamp") == "$hash" ]]; then
  echo "$name: up to date"
  exit 0
fi

mkdir -p "$RESULTS" "$REPORTS" "$LOGS"
rm -f "$stamp"
log=$LOGS/$name.log
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "$name: finished without writing $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
