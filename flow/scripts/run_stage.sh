#!/usr/bin/env bash
# ============================================================================
# run_stage.sh
# Flow stage run gated on a hash of its inputs
# ============================================================================
# run_stage.sh STAGE_DIR COMMAND INPUT...
# The stage reruns, from an empty folder, whenever the hash of its command,
# its input files' contents, STAGE_SETTINGS and the tool versions differs
# from the stamp that its last successful run left. File dates play no part,
# and neither does the thread count.
set -euo pipefail

stage_dir=$1
command=$2
shift 2

for input in "$@"; do
  if [[ ! -f $input ]]; then
    echo "run_stage.sh: input $input of $stage_dir is missing" >&2
    exit 1
  fi
done

hash=$(
  {
    printf '%s\n' "${STAGE_SETTINGS:-}"
    printf '%s\n' "$command" | sed -E 's/NUM_CORES=[0-9]+//g; s/-threads [0-9]+//g'
    openroad -version
    yosys -V
    for input in "$@"; do
      printf '%s\n' "$input"
      cat "$input"
    done
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $stage_dir/stamp && $(cat "$stage_dir/stamp") == "$hash" ]]; then
  echo "$stage_dir is up to date"
  exit 0
fi

rm -rf "$stage_dir"
mkdir -p "$stage_dir"
bash -eo pipefail -c "$command"
echo "$hash" > "$stage_dir/stamp"
