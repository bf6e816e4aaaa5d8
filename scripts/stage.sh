#!/usr/bin/env bash
# Usage: scripts/stage.sh NAME OUTPUT INPUT... -- COMMAND...
set -euo pipefail

name=$1
output=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -lt 2 ]; then
    echo "$name: no command given" >&2
    exit 2
fi
shift

stamp_dir=build/pd/stamps
log_dir=build/pd/logs
mkdir -p "$stamp_dir" "$log_dir"
stamp=$stamp_dir/$name.sha256
log=$log_dir/$name.log

# The stamp covers the inputs' content and the command line, so that a
# setting passed on the command line (PLACE_TIMING_DRIVEN) also redoes the
# stage. A missing input stops the stage here, since sha256sum fails on it.
hash=$( { sha256sum "${inputs[@]}"; printf '%s\n' "$@"; } | sha256sum | cut -d ' ' -f 1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: inputs unchanged, keeping $output"
    exit 0
fi

# The old output goes first, so a failed run cannot leave it for the next stage.
rm -f "$stamp" "$output"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    echo "$name: failed after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$name: finished without writing $output" >&2
    exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
