#!/usr/bin/env bash
# Run one flow stage when the content of its inputs has changed.
#   stage.sh WORK_DIR STAGE OUTPUT "UPSTREAM_STAGES" "INPUT_FILES" -- COMMAND...
# The stamp holds a hash of the inputs' content, the upstream stamps and the
# settings in STAGE_SETTINGS, so a fresh checkout with new dates reruns nothing.
set -euo pipefail
work=$1 stage=$2 output=$3 upstream=$4 inputs=$5
shift 5
[ "$1" = "--" ] && shift

stamps=$work/stamps
mkdir -p "$stamps"

hash=$(
  {
    for file in $inputs; do
      if [ ! -f "$file" ]; then
        echo "stage $stage: input $file is missing" >&2
        exit 1
      fi
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    for previous in $upstream; do
      if [ ! -f "$stamps/$previous.sha256" ]; then
        echo "stage $stage: stage $previous has not run" >&2
        exit 1
      fi
      printf 'stage %s %s\n' "$previous" "$(cat "$stamps/$previous.sha256")"
    done
    printf 'settings %s\n' "${STAGE_SETTINGS:-}"
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$stamps/$stage.sha256" ] && [ "$(cat "$stamps/$stage.sha256")" = "$hash" ]; then
  echo "stage $stage: inputs unchanged, $output kept"
  exit 0
fi

rm -f "$stamps/$stage.sha256"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
  echo "stage $stage: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamps/$stage.sha256"
echo "$(( $(date +%s) - start ))" > "$stamps/$stage.seconds"
echo "stage $stage: done in $(cat "$stamps/$stage.seconds") s"
