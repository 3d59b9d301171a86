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
if [ $rows -ne $((1 + 3 * 9 + 7 + 8)) ]; then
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

# ENDPOINTS
# The macro's outputs end no constrained path, so each scene has the two flops, the macro enable and the port.
endpoints=$out/scenes/func.slow.endpoints.tsv
if [ "$(head -1 $endpoints)" != "$(printf 'check\tendpoint\tslack_ps')" ]; then
    echo "FAIL: $endpoints has the header '$(head -1 $endpoints)'"
    exit 1
fi
slack() {
    awk -F '\t' -v c="$2" -v e="$3" '$1 == c && $2 == e { print $3 }' $out/scenes/func.$1.endpoints.tsv
}
for corner in slow typical fast; do
    for check in setup hold; do
        names=$(awk -F '\t' -v c=$check '$1 == c { print $2 }' $out/scenes/func.$corner.endpoints.tsv | paste -sd ' ')
        if [ "$names" != "out_y ram/ce_in reg_a/D reg_b/D" ]; then
            echo "FAIL: $check endpoints at $corner are '$names'"
            exit 1
        fi
    done
done
if [ "$(slack slow setup out_y)" != 29.4290 ] || [ "$(slack slow hold reg_a/D)" != -77.9394 ]; then
    echo "FAIL: slow slacks of out_y (setup) and reg_a/D (hold) are $(slack slow setup out_y) and $(slack slow hold reg_a/D)"
    exit 1
fi

# HISTOGRAM
histogram=$out/histogram.tsv
if [ "$(head -1 $histogram)" != "$(printf 'mode\tcorner\tcheck\tlow_ps\thigh_ps\tendpoints')" ]; then
    echo "FAIL: $histogram has the header '$(head -1 $histogram)'"
    exit 1
fi
bins() {
    awk -F '\t' -v c="$1" -v k="$2" '$2 == c && $3 == k { print $4, $5, $6 }' $histogram
}
if [ "$(bins slow hold | head -1)" != "-100 -75 1" ] || [ "$(bins slow hold | tail -1)" != "1000 inf 0" ] \
    || [ "$(bins slow hold | wc -l)" -ne 45 ] || [ "$(bins slow setup | head -1)" != "25 50 1" ]; then
    echo "FAIL: the slow hold bins run from '$(bins slow hold | head -1)' to '$(bins slow hold | tail -1)'"
    exit 1
fi
for corner in slow typical fast; do
    for check in setup hold; do
        total=$(bins $corner $check | awk '{ sum += $3 } END { print sum }')
        if [ "$total" != 4 ]; then
            echo "FAIL: the $corner $check bins hold $total endpoints"
            exit 1
        fi
    done
done

# A SCENE THAT WRITES NO ENDPOINTS
# A copy of the judge whose scenes leave out their endpoint tables, and one whose tables are empty,
# must both fail without a figures table.
planted() {
    mkdir -p $out/planted
    sed "$1" scripts/judge/judge.tcl > $out/planted/judge.tcl
    if grep -q '\.endpoints\.tsv\.part \$out/scenes/\$mode\.\$corner\.endpoints\.tsv$' $out/planted/judge.tcl \
        && grep -q '^puts \$stream \[join \$endpoint_rows' $out/planted/judge.tcl; then
        echo "FAIL: the fault '$1' was not planted"
        exit 1
    fi
    if JUDGE_NETLIST=$cases/case.v JUDGE_TOP=judge_case JUDGE_MODES="func $cases/case.sdc" \
        JUDGE_LIBERTY="slow {$(liberty SS)} typical {$(liberty TT)} fast {$(liberty FF)}" \
        JUDGE_SPEF="slow $cases/case.spef typical $cases/case.spef fast $cases/case.spef" \
        JUDGE_JOBS=3 JUDGE_OUT=$out/planted/run \
        sta -no_init -no_splash -exit $out/planted/judge.tcl > $out/planted/judge.log 2>&1; then
        echo "FAIL: the judge passed with the fault '$1'"
        exit 1
    fi
    if ! grep -q "$2" $out/planted/judge.log || [ -e $out/planted/run/figures.tsv ] || [ -e $out/planted/run/histogram.tsv ]; then
        echo "FAIL: with the fault '$1' the judge did not say '$2', or left its tables"
        cat $out/planted/judge.log
        exit 1
    fi
    echo "planted '$1': $(grep "$2" $out/planted/judge.log | head -1)"
}
planted '/^file rename -force .*endpoints\.tsv$/d' "endpoint slacks of scene func/slow .* does not exist"
planted '/^puts \$stream \[join \$endpoint_rows/d' "func.slow.endpoints.tsv holds no setup endpoint"
echo PASS
