#!/usr/bin/env bash
# Usage: scripts/freeze.sh BLOCK [--check]
set -euo pipefail
cd "$(dirname "$0")/.."

block=${1:?block name}
mode=${2:-write}
record=runs/$block/frozen.sha256

# FROZEN INPUTS
# The sources, constraints and flow settings that the start's build reads, as
# listed in blocks/*/frozen_BLOCK.list (paths or globs, the list itself among
# them). A pattern that matches no file fails, and so does a new file that a
# glob matches.
manifest=$(ls blocks/*/frozen_$block.list 2>/dev/null | head -1)
if [ -z "$manifest" ]; then
    echo "freeze: no blocks/*/frozen_$block.list"
    exit 1
fi
list_inputs() {
    local pattern matched
    while read -r pattern; do
        [ -z "$pattern" ] && continue
        matched=$(compgen -G "$pattern" || true)
        if [ -z "$matched" ]; then
            echo "freeze: $manifest names $pattern, which matches no file" >&2
            return 1
        fi
        echo "$matched"
    done < "$manifest" | LC_ALL=C sort -u
}

inputs=$(list_inputs) || exit 1
current=$(echo "$inputs" | xargs -r sha256sum)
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
