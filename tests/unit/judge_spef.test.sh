#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${FLOW_HOME:?is not set}"
cases=tests/cases/judge
out=build/judge-tests/spef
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

# Runs the judge with a given slow-corner SPEF; it must fail and say why.
judge_fails() {
    spef=$1
    reason=$2
    if JUDGE_NETLIST=$cases/case.v \
        JUDGE_TOP=judge_case \
        JUDGE_MODES="func $cases/case.sdc" \
        JUDGE_LIBERTY="slow {$(liberty SS)} typical {$(liberty TT)} fast {$(liberty FF)}" \
        JUDGE_SPEF="slow $spef typical $cases/case.spef fast $cases/case.spef" \
        JUDGE_JOBS=2 \
        JUDGE_OUT=$out/run \
        sta -no_init -no_splash -exit scripts/judge/judge.tcl > $out/judge.log 2>&1; then
        echo "FAIL: the judge passed with $spef"
        exit 1
    fi
    if ! grep -q "$reason" $out/judge.log; then
        echo "FAIL: the judge failed on $spef without saying '$reason'"
        cat $out/judge.log
        exit 1
    fi
    if [ -e $out/run/figures.tsv ]; then
        echo "FAIL: the judge left a figures table after failing on $spef"
        exit 1
    fi
    echo "judge fails on $spef: $(grep "$reason" $out/judge.log | head -1)"
}

# NET REMOVED
awk '/^\*D_NET n_inv /{skip = 1} !skip {print} /^\*END/{skip = 0}' $cases/case.spef > $out/removed.spef
judge_fails $out/removed.spef "drivers are unannotated"

# LOAD PIN REMOVED
grep -v 'reg_b:CLK' $cases/case.spef > $out/partial.spef
judge_fails $out/partial.spef "partially annotated"

# PIN OF ANOTHER NETLIST
sed 's/^\*I hold_a:A I/*I hold_x:A I/' $cases/case.spef > $out/foreign.spef
judge_fails $out/foreign.spef "not found"
echo PASS
