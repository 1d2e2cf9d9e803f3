#!/usr/bin/env bash
# ============================================================================
# stage.sh : run a stage when its inputs' content changes
# ============================================================================
# stage.sh OUTPUT LOG INPUT... -- COMMAND...
set -euo pipefail

output=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

# A missing input stops sha256sum, and so the stage.
hash=$(sha256sum "${inputs[@]}" | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$output.hash" ] && [ "$(cat "$output.hash")" = "$hash" ]; then
    echo "$(basename "$output"): up to date"
    exit 0
fi

rm -f "$output" "$output.hash"
mkdir -p "$(dirname "$log")"
start=$SECONDS
"$@" 2>&1 | tee "$log"

# A constraint that names nothing is an error here, not a warning.
if grep -E "STA-[0-9]+\].* not found" "$log"; then
    echo "$(basename "$output"): constraints name missing objects" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$(basename "$output"): not written" >&2
    exit 1
fi
echo "$hash" > "$output.hash"
echo "$(basename "$output"): $((SECONDS - start)) s"
