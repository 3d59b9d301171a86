#!/usr/bin/env bash
# Usage: blocks/ci/flow/run_flow.sh WORK CORES
set -euo pipefail

work=$1
cores=$2
config=blocks/ci/flow/config.mk

: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"

# INPUTS
# A run is skipped only when its final database is there and every input has
# the content it had at that run; dates are ignored, since a fresh checkout
# has new ones.
fingerprint() {
    (
        cd "$1"
        find blocks/ci/rtl blocks/ci/sdc blocks/ci/flow -type f \
            ! -name run_flow.sh ! -name write_start.tcl ! -name placement_image.tcl -print0 \
            | sort -z | xargs -0 sha256sum
    )
    find "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" "$FLOW_HOME/util" "$FLOW_HOME/platforms/asap7" \
        /opt/signoff/sdc.tcl -type f -print0 | sort -z | xargs -0 sha256sum
    sha256sum "$(command -v openroad)" "$(command -v yosys)"
    echo "cores $cores"
}

final=$(find "$work/results" -name 6_final.odb 2>/dev/null | head -1 || true)
if [ -n "$final" ] && [ "$(fingerprint .)" = "$(cat "$work/inputs.sha256" 2>/dev/null)" ]; then
    echo "ci: inputs unchanged, keeping $final"
    exit 0
fi

# RUN
# ORFS runs in a copy of the block's sources, whose SDC files source each
# other by paths from the root of that copy.
rm -rf "$work"
mkdir -p "$work/source/blocks/ci"
cp -r blocks/ci/rtl blocks/ci/sdc blocks/ci/flow "$work/source/blocks/ci/"
root=$PWD
(
    cd "$work/source"
    make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/$config" WORK_HOME="$root/$work" \
        NUM_CORES="$cores" finish
) >"$work.log" 2>&1 || { tail -n 30 "$work.log"; echo "ci: stock flow failed ($work.log)"; exit 1; }
mv "$work.log" "$work/flow.log"
fingerprint "$work/source" >"$work/inputs.sha256"
