#!/usr/bin/env bash
# The CI block chain's outcome and the pending list, on chain folders and logs
# written here: only the listed leakage miss may pass make test as a failure.
source "$(dirname "$0")/common.sh"

steps="flow hold_buffers judge_start sample noise_settings noise_run judge_noise spread settings recovery judge_result"

# A chain folder: every step passed, all 28 bars pass and round 1 was kept.
chain() {
    local out=$WORK/$1
    mkdir -p "$out/bars" "$out/recover/round1"
    {
        printf 'step\tseconds\tstatus\n'
        for step in $steps bars reroute end; do printf '%s\t10\t0\n' $step; done
    } > "$out/times.tsv"
    {
        printf 'bar\tmode\tcorner\tstart\tresult\tband\tlimit\tverdict\n'
        printf 'leakage_nw\tfunc\ttypical\t10949.2982\t8670.8997\t-\t8759.4386\tpass\n'
        for mode in func debug; do
            printf 'hold_violations\t%s\tfast\t0\t0\t0\t0\tpass\n' $mode
            printf 'hold_tns\t%s\tfast\t0.0000\t0.0000\t0.0000\t0.0000\tpass\n' $mode
            printf 'setup_wns\t%s\tslow\t69.4496\t69.4583\t0.0000\t69.4496\tpass\n' $mode
            printf 'setup_tns\t%s\tslow\t0.0000\t0.0000\t0.0000\t0.0000\tpass\n' $mode
        done
        for mode in func debug; do
            for corner in slow typical fast; do
                for kind in slew capacitance fanout; do
                    printf 'new_%s_pins\t%s\t%s\t0\t0\t-\t0\tpass\n' $kind $mode $corner
                done
            done
        done
        printf 'cell_area_um2\t-\t-\t375.3621\t374.4873\t-\t375.3621\tpass\n'
    } > "$out/bars/bars.tsv"
    printf 'start 0123\nswap u1 BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L\nround 1\nroute n1\n' > "$out/recover/round1/applied.txt"
    cp "$out/recover/round1/applied.txt" "$out/recover/changes.txt"
    printf 'The run finished.\n\nRounds\nround  outcome    detail\n1      committed  reroute: 2 edits kept, 0 backed out in 0 passes\n2      empty      closing round: no swap\n\nCandidates by outcome\n' \
        > "$out/recover/summary.txt"
}

# Sets a step's status, or with '-' drops its row and every later one.
set_step() {
    local table=$WORK/$1/times.tsv
    if [ "$3" = - ]; then
        awk -F '\t' -v step="$2" '$1 == step { exit } { print }' "$table" > "$table.new"
    else
        awk -F '\t' -v OFS='\t' -v step="$2" -v status="$3" '$1 == step { $3 = status } { print }' "$table" > "$table.new"
    fi
    mv "$table.new" "$table"
}

set_verdict() {
    local table=$WORK/$1/bars/bars.tsv
    awk -F '\t' -v OFS='\t' -v bar="$2" -v mode="$3" -v verdict="$4" \
        '$1 == bar && $2 == mode { $8 = verdict; if (bar == "leakage_nw") $5 = "9078.3733" } { print }' \
        "$table" > "$table.new"
    mv "$table.new" "$table"
}

# The listed miss: leakage alone fails, and round 1 was reverted after a back-out pass.
listed_miss() {
    chain "$1"
    set_verdict "$1" leakage_nw func fail
    set_step "$1" bars 1
    set_step "$1" reroute 1
    set_step "$1" end 1
    printf 'start 0123\nswap u1 BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L\n' > "$WORK/$1/recover/changes.txt"
    printf 'The run finished.\n\nRounds\nround  outcome   detail\n1      reverted  not clean after 1 back-out passes, 0 resizes and removals not proposed again\n2      committed closing: 260 edits kept, 0 backed out in 0 passes\n\n' \
        > "$WORK/$1/recover/summary.txt"
}

# Judges a folder and checks the status and the start of the FAIL line.
expect() {
    local folder=$1 chain_status=$2 status=$3 reason=$4
    local out=$WORK/$folder.out got=0
    bash tests/e2e/ci.test.sh -outcome "$WORK/$folder" "$chain_status" > "$out" 2>&1 || got=$?
    [ "$got" = "$status" ] || fail "$folder: ci.test.sh -outcome exits $got, expected $status: $(tail -n 1 "$out")"
    [ -z "$reason" ] && return
    local line
    line=$(grep '^FAIL: ' "$out" | tail -n 1)
    [[ "$line" == "FAIL: $reason"* ]] || fail "$folder: the FAIL line is '$line', expected it to begin '$reason'"
    if [[ "$reason" != "leakage bar alone"* ]] && [[ "$line" == "FAIL: leakage bar alone"* ]]; then
        fail "$folder: reported as the listed miss"
    fi
}

# CHAIN OUTCOMES
chain pass
expect pass 0 0 ""

listed_miss miss
expect miss 2 1 "leakage bar alone: 27 of 28 bars pass, leakage 9078.3733 nW against 8759.4386 nW, reroute round 1 reverted"

listed_miss other_bar
set_verdict other_bar setup_wns func fail
expect other_bar 2 1 "bars fail besides leakage: leakage_nw/func/typical setup_wns/func/slow"

listed_miss hold_only
set_verdict hold_only leakage_nw func pass
set_verdict hold_only hold_tns debug fail
expect hold_only 2 1 "bars fail besides leakage: hold_tns/debug/fast"

listed_miss stopped
set_step stopped noise_run 2
set_step stopped judge_noise -
expect stopped 2 1 "the chain stopped at its noise_run step"

listed_miss killed
set_step killed judge_result -
expect killed 2 1 "the chain stopped before its judge_result step"

listed_miss recovery
set_step recovery recovery 2
expect recovery 2 1 "the chain stopped at its recovery step"

listed_miss unread
set_step unread bars 2
expect unread 2 1 "compare could not judge the bars"

listed_miss short_table
sed -i '/^cell_area_um2/d' "$WORK/short_table/bars/bars.tsv"
expect short_table 2 1 "$WORK/short_table/bars/bars.tsv does not hold each of the 28 bars once"

listed_miss no_round
printf 'The run finished.\n\nRounds\nround  outcome  detail\n1      empty    nothing to propose\n\n' > "$WORK/no_round/recover/summary.txt"
expect no_round 2 1 "leakage fails and the recovery ran no reroute round"

listed_miss kept
set_step kept reroute 0
expect kept 2 1 "leakage fails with a reroute round kept"

chain not_kept
set_step not_kept reroute 1
set_step not_kept end 1
expect not_kept 2 1 "every bar passes, but the recovery kept no reroute round"

mkdir -p "$WORK/empty"
expect empty 2 1 "the chain left no step table"

# PENDING LIST
# scripts/test_all.sh on logs: the listed outcome passes, any other failure of
# the listed test fails, and so does a listed test that passes.
suite() {
    printf 'PASS floor_setup_positive_wns (12 s, build/tests/floor_setup_positive_wns.log)\n' > "$WORK/$1.suite"
    [ -n "$2" ] && printf 'FAIL e2e/ci (%s) build/tests/e2e/ci.log\n1 passed, 1 failed\n' "$2" >> "$WORK/$1.suite"
    [ -n "$2" ] || printf 'PASS e2e/ci (900 s, build/tests/e2e/ci.log)\n2 passed, 0 failed\n' >> "$WORK/$1.suite"
}
printf 'CAUGHT F2 (unit test selection_electrical)\n1 passed, 0 failed\n' > "$WORK/faults.log"
printf '# columns: name, kind, outcome, cause\ne2e/ci\t\tleakage bar alone\tthe reroute round is reverted\n' > "$WORK/listed.pending"
totals() {
    local got=0
    bash scripts/test_all.sh -logs "$WORK/$1.suite" "$WORK/faults.log" "${3:-$WORK/listed.pending}" > "$WORK/$1.totals" 2>&1 || got=$?
    [ "$got" = "$2" ] || fail "test_all.sh -logs on $1 exits $got, expected $2: $(grep -v passed "$WORK/$1.totals" | tail -n 1)"
}

suite listed "leakage bar alone: 27 of 28 bars pass, leakage 9078.3733 nW against 8759.4386 nW, reroute round 1 reverted"
totals listed 0
grep -q '^2 passed, 1 failed$' "$WORK/listed.totals" || fail "test_all.sh -logs gives no count line 2 passed, 1 failed"

suite timed_out "timed out after 1500 s"
totals timed_out 1
grep -q "not with the listed outcome 'leakage bar alone'" "$WORK/timed_out.totals" || fail "a time-out is not named as another outcome"

suite stopped "the chain stopped at its flow step (exit 2, build/ci/e2e/flow.log)"
totals stopped 1

suite other_bar "bars fail besides leakage: setup_wns/func/slow"
totals other_bar 1

suite passing ""
totals passing 1
grep -q 'which no longer fails' "$WORK/passing.totals" || fail "a listed test that passes is not named"

printf 'e2e/ci\t\t\tthe reroute round is reverted\n' > "$WORK/no_outcome.pending"
suite no_outcome "leakage bar alone: 27 of 28 bars pass"
totals no_outcome 1 "$WORK/no_outcome.pending"

note "the listed miss is accepted, and 16 other outcomes of the chain and the pending list are not"
