#!/usr/bin/env bash
# Usage: scripts/flow/run_flow.sh BLOCK NAME CONFIG CORES [SHARED...]
# BLOCK is the block's folder (blocks/l2), CONFIG its ORFS configuration, and
# SHARED the files or folders of other blocks that the run reads.
set -euo pipefail

block=$1
name=$2
config=$3
cores=$4
shift 4
shared=("$@")
work=build/flow/$name

: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"

# INPUTS
# A run is skipped only when its final database is there and every input has
# the content it had at that run. Dates are ignored, since a fresh checkout has
# new ones. The fingerprint covers the block's RTL, SDC, configuration and
# hooks, the shared files (all taken from the folder given), the ORFS scripts
# and platform, the SDC helper, the tool binaries and the run's settings.
fingerprint() {
    (
        cd "$1"
        find "$block/rtl" "$block/sdc" "$block/flow" "${shared[@]}" -type f \
            ! -name run_flow.sh ! -name write_start.tcl ! -name placement_image.tcl -print0 \
            | sort -z | xargs -0 sha256sum
    )
    find "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" "$FLOW_HOME/util" "$FLOW_HOME/platforms/asap7" \
        /opt/signoff/sdc.tcl -type f -print0 | sort -z | xargs -0 sha256sum
    sha256sum "$(command -v openroad)" "$(command -v yosys)"
    echo "config $config cores $cores"
}

final=$(find "$work/results" -name 6_final.odb 2>/dev/null | head -1 || true)
if [ -n "$final" ] && [ "$(fingerprint .)" = "$(cat "$work/inputs.sha256" 2>/dev/null)" ]; then
    echo "$name: inputs unchanged, keeping $final"
    exit 0
fi

# RUN
# ORFS runs in a copy of the sources, so that edits made during a run reach
# none of its later stages. The SDC files source each other by paths from the
# root of that copy.
rm -rf "$work"
mkdir -p "$work/source"
for path in "$block/rtl" "$block/sdc" "$block/flow" "${shared[@]}"; do
    mkdir -p "$work/source/$(dirname "$path")"
    cp -r "$path" "$work/source/$path"
done
root=$PWD
(
    cd "$work/source"
    make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/$config" WORK_HOME="$root/$work" \
        NUM_CORES="$cores" finish
) 2>&1 | tee "$work/flow.log"
fingerprint "$work/source" >"$work/inputs.sha256"
