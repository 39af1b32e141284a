#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs, its command and its settings are unchanged since its last run.
# Usage: stage.sh NAME CHECKPOINT INPUT... -- COMMAND...
set -euo pipefail

name=$1
checkpoint=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "$name: no command after --" >&2
    exit 2
fi
shift

level_dir=$(dirname "$checkpoint")
stamp=$level_dir/stamps/$name.sha256
log=$level_dir/logs/$name.log
mkdir -p "$level_dir/stamps" "$level_dir/logs" "$level_dir/reports"

for input in "${inputs[@]}"; do
    if [[ ! -f $input ]]; then
        echo "$name: missing input $input" >&2
        exit 1
    fi
done

# Content hash of the inputs, the command and the settings named in STAGE_SETTINGS
digest=$(
    {
        for input in "${inputs[@]}"; do
            printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
        done
        printf '%s\n' "$*"
        for setting in ${STAGE_SETTINGS:-}; do
            printf '%s=%s\n' "$setting" "${!setting:-}"
        done
    } | sha256sum | cut -d' ' -f1
)

if [[ -f $checkpoint && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
    echo "$name: up to date ($checkpoint)"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    echo "$name: failed after $(($(date +%s) - start)) s" >&2
    exit 1
fi

# A constraint that names nothing is an error, though the timer only warns
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' "$log" >&2; then
    echo "$name: the constraints name objects that do not exist" >&2
    exit 1
fi
if [[ ! -f $checkpoint ]]; then
    echo "$name: finished without writing $checkpoint" >&2
    exit 1
fi

echo "$digest" > "$stamp"
echo "$name: done in $(($(date +%s) - start)) s"
