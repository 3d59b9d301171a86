#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case branch
cfg=build/cases/branch/anahuac.cfg

# BAD CONFIGURATIONS
config_with $cfg "$WORK/unknown_key.cfg" setup_guard 10
grep -v '^set database ' $cfg >"$WORK/missing_key.cfg"
cp $cfg "$WORK/command.cfg"
echo "exec touch $ROOT/$WORK/command_ran" >>"$WORK/command.cfg"
config_with $cfg "$WORK/missing_file.cfg" database build/cases/branch/no_such.odb
config_with $cfg "$WORK/bad_number.cfg" setup_guard_ps ten

declare -A names=(
    [unknown_key]="setup_guard"
    [missing_key]="database"
    [command]="exec"
    [missing_file]="no_such.odb"
    [bad_number]="setup_guard_ps"
)
for bad in unknown_key missing_key command missing_file bad_number; do
    anahuac $bad check -config "$WORK/$bad.cfg" -out "$WORK/$bad"
    [ "$RC" = 1 ] || fail "$bad: check exits $RC, not 1 ($WORK/$bad.out)"
    only_error_written "$WORK/$bad"
    grep -q -- "${names[$bad]}" "$WORK/$bad/error.txt" || fail "$bad: the error does not name ${names[$bad]}: $(head -c 200 "$WORK/$bad/error.txt")"
    note "$bad: $(head -c 160 "$WORK/$bad/error.txt")"
done
[ -e "$WORK/command_ran" ] && fail "a command in the configuration ran"

# A RUN FOLDER IN USE
mkdir -p "$WORK/used"
echo "earlier run" >"$WORK/used/keep.txt"
anahuac used recover -config $cfg -out "$WORK/used"
[ "$RC" = 1 ] || fail "a recovery into a folder in use exits $RC, not 1"
[ "$(cat "$WORK/used/keep.txt")" = "earlier run" ] || fail "a recovery changed a file of the folder in use"
no_database "$WORK/used"

# NO SUCH COMMAND
anahuac verb restore -config $cfg -out "$WORK/verb"
[ "$RC" = 1 ] || fail "an unknown command exits $RC, not 1"
echo "passed"
