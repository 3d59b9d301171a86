#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${FLOW_HOME:?is not set}"
cases=tests/cases/judge
out=build/judge-tests/inputs
rm -rf $out
mkdir -p $out

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty() {
    for vt in RVT LVT SLVT; do
        printf '%s ' $nldm/asap7sc7p5t_AO_${vt}_$1_nldm_211120.lib.gz $nldm/asap7sc7p5t_INVBUF_${vt}_$1_nldm_220122.lib.gz \
            $nldm/asap7sc7p5t_OA_${vt}_$1_nldm_211120.lib.gz $nldm/asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib \
            $nldm/asap7sc7p5t_SIMPLE_${vt}_$1_nldm_211120.lib.gz
    done
    printf '%s' $nldm/fakeram7_64x21.lib
}

netlist=$cases/case.v
modes="func $cases/case.sdc"
libraries="slow {$(liberty SS)} typical {$(liberty TT)} fast {$(liberty FF)}"
spef="slow $cases/case.spef typical $cases/case.spef fast $cases/case.spef"

# Runs the judge, which must fail and say why.
judge_fails() {
    reason=$1
    if JUDGE_NETLIST=$netlist JUDGE_TOP=judge_case JUDGE_MODES="$modes" JUDGE_LIBERTY="$libraries" \
        JUDGE_SPEF="$spef" JUDGE_JOBS=2 JUDGE_OUT=$out/run \
        sta -no_init -no_splash -exit scripts/judge/judge.tcl > $out/judge.log 2>&1; then
        echo "FAIL: the judge passed, expected '$reason'"
        exit 1
    fi
    if ! grep -q "$reason" $out/judge.log; then
        echo "FAIL: the judge failed without saying '$reason'"
        cat $out/judge.log
        exit 1
    fi
    echo "judge fails: $(grep "$reason" $out/judge.log | head -1)"
}

netlist=$out/absent.v
judge_fails "netlist $out/absent.v does not exist"
netlist=$cases/case.v

libraries="slow {$(liberty SS)} fast {$(liberty FF)}"
judge_fails "JUDGE_LIBERTY must give exactly these keys"
libraries="slow {$(liberty SS)} typical {$(liberty TT)} fast {$(liberty FF)}"

modes="func"
judge_fails "JUDGE_MODES must pair each mode name"

# A constraint on a port that the netlist lacks would be dropped with a warning.
sed 's/get_ports out_y/get_ports out_z/' $cases/case.sdc > $out/foreign.sdc
modes="func $out/foreign.sdc"
judge_fails "read_sdc $out/foreign.sdc: Warning"

# A cell with no Liberty
sed 's/HB1xp67_ASAP7_75t_L hold_a/HB1xp67_ASAP7_75t_X hold_a/' $cases/case.v > $out/unknown.v
netlist=$out/unknown.v
modes="func $cases/case.sdc"
judge_fails "link_design judge_case"
echo PASS
