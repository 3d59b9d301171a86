#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${FLOW_HOME:?is not set}"
cases=tests/cases/judge
out=build/judge-tests/figures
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

JUDGE_NETLIST=$cases/case.v \
JUDGE_TOP=judge_case \
JUDGE_MODES="func $cases/case.sdc" \
JUDGE_LIBERTY="slow {$(liberty SS)} typical {$(liberty TT)} fast {$(liberty FF)}" \
JUDGE_SPEF="slow $cases/case.spef typical $cases/case.spef fast $cases/case.spef" \
JUDGE_JOBS=2 \
JUDGE_OUT=$out \
sta -no_init -no_splash -exit scripts/judge/judge.tcl

figure() {
    awk -F '\t' -v f="$1" -v m="$2" -v c="$3" '$1 == f && $2 == m && $3 == c { print $4 }' $out/figures.tsv
}
expect() {
    if [ "$(figure "$1" "$2" "$3")" != "$4" ]; then
        echo "FAIL: $1 $2 $3 is '$(figure "$1" "$2" "$3")', expected '$4'"
        exit 1
    fi
}

rows=$(wc -l < $out/figures.tsv)
if [ $rows -ne $((1 + 3 * 9 + 6 + 8)) ]; then
    echo "FAIL: the figures table has $rows lines"
    exit 1
fi
expect cells_slvt - - 2
expect cells_lvt - - 2
expect cells_rvt - - 4
expect cell_count - - 8
expect macro_count - - 1
expect macro_area_um2 - - 56.4350
expect hold_violations func fast 1
expect setup_violations func slow 0
expect slew_violations func typical 5
expect capacitance_violations func slow 1
expect fanout_violations func fast 1
echo PASS
