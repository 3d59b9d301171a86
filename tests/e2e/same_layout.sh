#!/usr/bin/env bash
# Usage: same_layout.sh A.odb B.odb OUTDIR
set -euo pipefail
a=$1 b=$2 out=$3
mkdir -p "$out"

for side in a b; do
    db=${!side}
    cat > "$out/$side.tcl" <<TCL
read_db $db
write_def $out/$side.def
TCL
    openroad -no_init -no_splash -exit "$out/$side.tcl" > "$out/$side.log" 2>&1
    test -s "$out/$side.def"
done

# COMPARE
# Headers carry dates and names; components, pins, special nets and nets carry the layout.
for side in a b; do
    sed -n '/^COMPONENTS/,/^END COMPONENTS/p; /^PINS/,/^END PINS/p; /^NETS/,/^END NETS/p; /^SPECIALNETS/,/^END SPECIALNETS/p' \
        "$out/$side.def" > "$out/$side.layout"
    test -s "$out/$side.layout"
done
if ! cmp -s "$out/a.layout" "$out/b.layout"; then
    echo "layouts differ: $a and $b (diff $out/a.layout $out/b.layout)"
    exit 1
fi
echo "same netlist, placement and wires: $a and $b"
