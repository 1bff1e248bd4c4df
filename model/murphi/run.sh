#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and checks the Murphi models with rumur
# ============================================================================
# Usage: run.sh [build directory]. Exits non-zero when a model reports an
# error, runs past its time limit or cannot be built.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/model}
threads=4
limit=300

mkdir -p "$build"
command -v rumur >/dev/null || { echo "FAIL: rumur not found (apt package rumur)"; exit 1; }

status=0

# ----------------------------------------------------------------------------
# One check: model file, run name, slot count, deadlock check (1 or 0)
# ----------------------------------------------------------------------------
check() {
  local model=$1 name=$2 slots=$3 deadlock=${4:-1}
  local source=$build/$name.m

  sed -e "s/^\(  NUM_SLOTS *: \)[0-9]*;/\1$slots;/" \
      -e "s/^\(  DEADLOCK_CHECK *: \)[0-9]*;/\1$deadlock;/" "$here/$model" > "$source"
  grep -q "^  NUM_SLOTS *: $slots;" "$source" || { echo "FAIL: $name has no NUM_SLOTS"; exit 1; }

  rumur --quiet --threads "$threads" --deadlock-detection stuck --pack-state off \
        --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  local start=$SECONDS
  local code=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || code=$?
  local time=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 || true)

  if [ "$code" -eq 124 ]; then
    echo "FAIL: $name did not finish in $limit s"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "FAIL: $name ($states, $time s), trace in $build/$name.log"
    grep -A2 'error trace for the error' "$build/$name.log" | tail -1 || true
    status=1
  else
    echo "PASS: $name ($states, $time s)"
  fi
}

# Two slots never evict with two stripes, so the pipeline's deadlock check
# runs at one slot, where every miss must flush the other stripe first.
check ece_messages.m messages_1slot 1
check ece_messages.m messages_2slot 2
check ece_pipeline.m pipeline_1slot 1
check ece_pipeline.m pipeline_2slot 2 0

exit $status
