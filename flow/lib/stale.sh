#!/bin/sh
# Removes a stage's result when the content of its own inputs, or the settings
# given in STALE_VALUES, have changed, so that make redoes the stage and
# everything after it.
results=$1
stage=$2
shift 2
digest=$( (printf '%s\n' "$STALE_VALUES" "$@"; cat "$@") | md5sum | cut -d' ' -f1)
stamp="$results/.inputs-$stage"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
if [ -e "$results/$stage" ]; then
  echo "Inputs of $stage changed: redoing it"
  rm -f "$results/$stage"
fi
mkdir -p "$results"
echo "$digest" > "$stamp"
