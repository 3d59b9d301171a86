#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
case=build/cases/pipe
cfg=$case/anahuac.cfg

# BAD INPUTS
sed 's/^\( *\)BUFx4_ASAP7_75t_SL rb1 (/\1BUFx4_ASAP7_75t_L rb1 (/' $case/start.v >"$WORK/master.v"
cmp -s $case/start.v "$WORK/master.v" && fail "the netlist edit found no rb1"
config_with $cfg "$WORK/master.cfg" netlist "$WORK/master.v"

awk '/ rb1 \(/ { inside = 1 } inside && /\.A\(r0\)/ { sub(/\.A\(r0\)/, ".A(rq0)"); inside = 0 } { print }' \
    $case/start.v >"$WORK/pin.v"
cmp -s $case/start.v "$WORK/pin.v" && fail "the netlist edit found no pin A of rb1"
config_with $cfg "$WORK/pin.cfg" netlist "$WORK/pin.v"

config_edit $cfg "$WORK/no_fast_liberty.cfg" 'dict set cfg liberty [dict remove [dict get $cfg liberty] fast]'
config_edit $cfg "$WORK/no_fast_spef.cfg" 'dict set cfg spef [dict remove [dict get $cfg spef] fast]'

sed 's|sdc_buf/Y|sdc_buffer/Y|' tests/cases/pipe_func.sdc >"$WORK/missing_pin.sdc"
cmp -s tests/cases/pipe_func.sdc "$WORK/missing_pin.sdc" && fail "the SDC edit found no sdc_buf"
config_edit $cfg "$WORK/missing_pin.cfg" "dict set cfg modes [list func $WORK/missing_pin.sdc debug tests/cases/pipe_debug.sdc]"
config_edit $cfg "$WORK/other_design.cfg" "dict set cfg modes [list func tests/cases/floor.sdc]"

cat >"$WORK/spef.tcl" <<TCL
foreach corner {slow typical fast} {
  check::drop_spef_net $case/\$corner.spef $WORK/\$corner.spef r1
}
TCL
tclsh_script spef "$WORK/spef.tcl"
config_edit $cfg "$WORK/spef_net.cfg" "dict set cfg spef [list slow $WORK/slow.spef typical $WORK/typical.spef fast $WORK/fast.spef]"

# RUNS
# Each bad input gives status 1 and an error that names what is wrong.
declare -A names=(
    [master]="rb1"
    [pin]="rb1"
    [no_fast_liberty]="fast"
    [no_fast_spef]="fast"
    [missing_pin]="sdc_buffer"
    [other_design]="clk_a"
    [spef_net]="r1|rb1/Y"
)
anahuac_background good check -config $cfg -out "$WORK/good"
for bad in master pin no_fast_liberty; do
    anahuac_background $bad check -config "$WORK/$bad.cfg" -out "$WORK/$bad"
done
wait
for bad in no_fast_spef missing_pin other_design spef_net; do
    anahuac_background $bad check -config "$WORK/$bad.cfg" -out "$WORK/$bad"
done
wait

[ "$(status_of good)" = 0 ] || fail "check of the unchanged case exits $(status_of good) ($WORK/good.out)"
[ -f "$WORK/good/check/report.tsv" ] || [ -n "$(ls "$WORK/good/check" 2>/dev/null)" ] || fail "check wrote no report under $WORK/good/check"
no_database "$WORK/good"
for bad in master pin no_fast_liberty no_fast_spef missing_pin other_design spef_net; do
    status=$(status_of $bad)
    [ "$status" = 1 ] || fail "$bad: check exits $status, not 1 ($WORK/$bad.out)"
    only_error_written "$WORK/$bad"
    grep -qwE -- "${names[$bad]}" "$WORK/$bad/error.txt" || fail "$bad: the error does not name ${names[$bad]}: $(head -c 200 "$WORK/$bad/error.txt")"
    [ "$(grep -c . "$WORK/$bad/error.txt")" -le 3 ] || fail "$bad: the error takes more than three lines"
    note "$bad: $(head -c 160 "$WORK/$bad/error.txt")"
done
echo "passed"
