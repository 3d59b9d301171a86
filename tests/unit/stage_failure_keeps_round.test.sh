#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case floor
case=build/cases/floor

# FAULT
# openroad is shadowed on PATH by a script that fails the closing stage once,
# as a crash would, and runs every other stage as usual. With one reroute
# round, the closing stage comes right after round 1 is committed.
real=$(command -v openroad)
mkdir -p "$WORK/shim"
cat >"$WORK/shim/openroad" <<SH
#!/usr/bin/env bash
if [ "\${ANAHUAC_STAGE:-}" = closing ] && [ ! -e "$ROOT/$WORK/injected" ]; then
    touch "$ROOT/$WORK/injected"
    echo "[ERROR TST-0001] fault injected into the closing stage"
    exit 3
fi
exec "$real" "\$@"
SH
chmod +x "$WORK/shim/openroad"
config_with $case/anahuac.cfg "$WORK/floor.cfg" max_reroute_rounds 1

PATH=$ROOT/$WORK/shim:$PATH anahuac recover recover -config "$WORK/floor.cfg" -out "$WORK/run"
[ -e "$WORK/injected" ] || fail "the closing stage never ran, so no fault was injected ($WORK/run/run.log)"
[ "$RC" = 2 ] || fail "recover with a failed stage exits $RC, not 2"
run=$WORK/run

# COMMITTED ROUND
grep -q '^round 1$' "$run/changes.txt" || fail "round 1 was not committed, so the test shows nothing ($run/run.log)"
grep -qE '^(swap|resize|remove) ' "$run/changes.txt" || fail "round 1 committed no edit, so the test shows nothing"
grep -qE '^round [2-9]' "$run/changes.txt" && fail "the change list holds lines of the failed closing round"
for file in result.odb result.def result.v slow.spef typical.spef fast.spef; do
    [ -s "$run/result/$file" ] || fail "the outputs lack result/$file"
done
[ -s "$run/report.tsv" ] && [ -s "$run/summary.txt" ] || fail "the report was not written"
grep -qi 'closing' "$run/summary.txt" || fail "summary.txt does not name the failed stage"

# The result is the last clean state of round 1.
state=$run/round1/state.odb
for pass in "$run"/round1/backout*/state.odb; do
    [ -f "$pass" ] && state=$pass
done
[ -f "$state" ] || fail "round 1 kept no state.odb"
note "round 1 ends at $state"
cat >"$WORK/def.tcl" <<TCL
read_db $state
write_def $WORK/round1.def
TCL
openroad_script def "$WORK/def.tcl"
section() {
    awk -v name="$2" '$1 == name && $3 == ";" { inside = 1 } inside { print } $1 == "END" && $2 == name { inside = 0 }' "$1"
}
for name in COMPONENTS NETS; do
    section "$WORK/round1.def" $name >"$WORK/round1.$name"
    section "$run/result/result.def" $name >"$WORK/result.$name"
    [ -s "$WORK/round1.$name" ] || fail "the DEF of round 1 has no $name"
    cmp -s "$WORK/round1.$name" "$WORK/result.$name" || fail "the result's $name are not round 1's"
done
echo "passed"
