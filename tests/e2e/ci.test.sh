#!/usr/bin/env bash
# CI block end to end: stock flow, noise run, settings, recovery, judgements and bars.
# time limit: 1500
set -uo pipefail
cd "$(dirname "$0")/../.."

if ! make --no-print-directory ci-e2e; then
    echo "FAIL: the chain stopped or a bar failed (build/ci/e2e)"
    exit 1
fi
