#!/usr/bin/env bash
# Usage: scripts/freeze.sh BLOCK [--check]
set -euo pipefail
cd "$(dirname "$0")/.."

block=${1:?block name}
mode=${2:-write}
record=runs/$block/frozen.sha256

# FROZEN INPUTS
# Sources, constraints and flow settings of the block's start. Anything under
# these folders counts, so a new file also breaks the freeze.
list_inputs() {
    find blocks/$block/rtl blocks/$block/sdc blocks/$block/flow blocks/$block/flow.mk \
        -type f ! -name '*.md' 2>/dev/null | LC_ALL=C sort
}

current=$(list_inputs | xargs -r sha256sum)
if [ -z "$current" ]; then
    echo "freeze: no inputs found for $block"
    exit 1
fi

if [ "$mode" = "--check" ]; then
    if [ ! -f "$record" ]; then
        echo "freeze: $record is missing"
        exit 1
    fi
    if ! diff <(grep -v '^#' "$record") <(echo "$current") >/dev/null; then
        echo "freeze: inputs of the $block start changed since it was recorded:"
        diff <(grep -v '^#' "$record") <(echo "$current") | grep '^[<>]' || true
        echo "rerun the start (make start-$block), judge it, and record it with scripts/freeze.sh $block"
        exit 1
    fi
    echo "freeze: $block inputs match $record"
    exit 0
fi

mkdir -p "$(dirname "$record")"
{
    echo "# written by scripts/freeze.sh when the start was recorded"
    echo "$current"
} > "$record"
echo "freeze: wrote $record"
