#!/usr/bin/env bash
# Usage: CI_BUILD=build/ci tests/e2e/slow_path.sh (after make ci-e2e)
# The chain's bar check on a bad input. It passes only if compare rejects the slowed result.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${CI_BUILD:-build/ci}
modes=${CI_MODES:-func blocks/ci/sdc/func.sdc debug blocks/ci/sdc/debug.sdc}
e2e=$build/e2e
out=$build/slow_path
rm -rf "$out"
mkdir -p "$out"

SLOW_DB=$e2e/recover/result/result.odb SLOW_SPEF=$e2e/recover/result/slow.spef \
    SLOW_ENDPOINTS=$e2e/judge-start/scenes/func.slow.endpoints.tsv SLOW_OUT=$out/slow.odb \
    openroad -no_init -no_splash -exit tests/e2e/slow_path.tcl > "$out/swap.log" 2>&1 || { cat "$out/swap.log"; exit 1; }
grep '^slow_path:' "$out/swap.log"

make --no-print-directory judge CONFIG=signoff/ci.toml DB="$out/slow.odb" OUT="$out/judge" MODES="$modes" \
    > "$out/judge.log" 2>&1 || { tail -n 20 "$out/judge.log"; exit 1; }

status=0
make --no-print-directory compare START="$e2e/judge-start" RESULT="$out/judge" \
    BANDS="$e2e/spread/bands.tsv" FROZEN="$e2e/bands.sha256" OUT="$out/bars" > "$out/compare.log" 2>&1 || status=$?
cat "$out/compare.log"
if [ $status -eq 0 ]; then
    echo "ci: the bars passed a result with a slowed worst path"
    exit 1
fi
if ! grep -q '^compare: fails setup_wns func slow' "$out/compare.log"; then
    echo "ci: the bars failed, but not on func slow setup WNS"
    exit 1
fi
echo "ci: the bars reject the slowed result"
