#!/usr/bin/env bash
set -euo pipefail

database=$1
out=$2
flow=${3:-build/flow/core}
variant=stream

: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"
test -f "$database" || { echo "stream: no database $database" >&2; exit 2; }
final=$(find "$flow/results" -name 6_final.odb 2>/dev/null | head -1)
test -n "$final" || { echo "stream: the flow in $flow has no final database" >&2; exit 2; }
results=$(dirname "$final")
nickname=$(basename "$(dirname "$results")")

# A flow's source copy can hold the configurations of several starts (the
# core's and the drop's), so the one whose nickname made the results is taken.
config=$(grep -lE "^export DESIGN_NICKNAME *\??= *$nickname *$" $(find "$flow/source" -name config.mk -path '*/flow*/config.mk') 2>/dev/null | head -1)
test -n "$config" || { echo "stream: no flow configuration with DESIGN_NICKNAME $nickname under $flow/source" >&2; exit 2; }

# FLOW VARIANT
# The database takes the place of the flow's filled one, with the flow's own
# SDC, so that ORFS's final report writes its DEF and ORFS's GDS step merges
# it with the cells' GDS by the flow's technology file.
database=$(realpath "$database")
config=$(realpath "$config")
rm -rf "$out/flow"
mkdir -p "$out/run"
out=$(realpath "$out")
platform=$(basename "$(dirname "$(dirname "$results")")")
variant_results=$out/flow/results/$platform/$nickname/$variant
mkdir -p "$variant_results"
cp "$database" "$variant_results/6_1_fill.odb"
cp "$results/6_1_fill.sdc" "$variant_results/6_1_fill.sdc"

# FINAL REPORT AND GDS
# Extraction writes its totals into the working folder, so make runs in a
# folder of its own.
(
    cd "$out/run"
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$out/flow" \
        FLOW_VARIANT=$variant NUM_CORES="${GDS_CORES:-8}" do-6_report do-gds
) >"$out/stream.log" 2>&1 || { echo "stream: ORFS stopped, see $out/stream.log" >&2; exit 1; }

test -s "$variant_results/6_final.gds" || { echo "stream: ORFS wrote no GDS, see $out/stream.log" >&2; exit 1; }
ln -sfn "flow/results/$platform/$nickname/$variant/6_final.gds" "$out/6_final.gds"
echo "stream: $out/6_final.gds"
