#!/usr/bin/env bash
set -uo pipefail

database=$1
out=$2
config=$3
python=${PYTHON_EXE:-python3}
here=$(dirname "$0")

: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"
test -f "$out/6_final.gds" || { echo "drc: no GDS in $out, run make gds first" >&2; exit 2; }
rm -f "$out"/drc_counts.tsv "$out"/drc_markers.tsv "$out"/signoff_*.tsv

# SIGN-OFF
# Sign-off holds the GDS to the database and runs the flow's deck on a draw
# of its 10 um windows. Its verdict is kept as the exit status.
status=0
signoff run "$config" --only drc -D odb="$database" -D gds="$out/6_final.gds" --out "$out/signoff" || status=$?
if [ $status -gt 1 ]; then
    echo "drc: signoff run stopped with status $status" >&2
    exit $status
fi
test -f "$out/signoff/drc/violations.txt" || { echo "drc: sign-off wrote no marker list" >&2; exit 1; }
top=$(printf '%s\n' 'package require json' \
    "puts [dict get [json::json2dict [read [open $out/signoff/report.json]]] top]" | tclsh) || exit 1
"$python" "$here/markers.py" signoff "$out/signoff/drc/violations.txt" "$top" \
    "$out/signoff_markers.tsv" "$out/signoff_counts.tsv" || exit 1
"$python" "$here/markers.py" windows "$out/signoff/drc" "$out/6_final.gds" "$out/signoff_windows.tsv" || exit 1

# WHOLE DIE
# Sign-off's draw leaves most of the die out, so every window is cut and
# checked the same way. On the core the deck in its own hierarchical mode was
# still on a gate spacing rule after 8 minutes, and in 20 um tiles it
# had not ended after half an hour.
"$python" "$here/markers.py" die "$out/6_final.gds" "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" "$out/die" \
    "$out/drc_markers.tsv" "$out/drc_counts.tsv" --jobs "${DRC_JOBS:-8}" || exit 1

if [ $status -ne 0 ]; then
    echo "drc: tables written, but sign-off's drc check failed (see $out/signoff/report.json)" >&2
fi
exit $status
