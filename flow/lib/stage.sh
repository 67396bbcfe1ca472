#!/usr/bin/env bash
# ================================================================
#  stage.sh  Run a flow stage when its inputs' content changed
# ================================================================

# The stamp holds a hash of the command and of every input's name and
# content. Dates are not read, because every checkout lays the files anew.

set -euo pipefail

build=$1
name=$2
inputs=$3
shift 3

mkdir -p "$build/logs"
stamp=$build/$name.hash
log=$build/logs/$name.log

for file in $inputs; do
  if [[ ! -f $file ]]; then
    echo "stage $name: input $file is missing" >&2
    exit 1
  fi
done

hash=$( { printf '%s\n' "$*"; for file in $inputs; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1 )

output=$build/$name.odb
[[ $name == 1_synth ]] && output=$build/$name.v

if [[ -f $stamp && -f $output && $(cat "$stamp") == "$hash" ]]; then
  echo "stage $name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$SECONDS
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "stage $name: failed after $((SECONDS - start)) s" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "stage $name: done in $((SECONDS - start)) s"
