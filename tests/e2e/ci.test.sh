#!/usr/bin/env bash
# CI block end to end: stock flow, noise run, settings, recovery, judgements and bars.
# time limit: 1800
# With '-outcome FOLDER STATUS' it only judges a chain folder that has run, and
# the exit status that make ci-e2e gave it.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL: $*"
    exit 1
}

# The steps whose output later steps need, in order. bars and reroute may fail.
needed_steps="flow hold_buffers judge_start sample noise_settings noise_run judge_noise spread settings recovery judge_result"
modes="func debug"

# The status of a step in the chain's table, or nothing
status_of() {
    awk -F '\t' -v step="$1" '$1 == step { found = $3 } END { print found }' "$times"
}

# OUTCOME
# Passes only if every step and bar passed. The one failure that tests/pending
# accepts prints 'FAIL: leakage bar alone'. Every other outcome gets its own
# reason, so that it fails make test.
outcome() {
    local out=$1 chain=$2
    times=$out/times.tsv
    [ -f "$times" ] || fail "the chain left no step table $times (exit $chain)"
    [ "$(head -n 1 "$times")" = "$(printf 'step\tseconds\tstatus')" ] || fail "$times has no header 'step seconds status'"
    local step status
    for step in $needed_steps bars reroute end; do
        status=$(status_of $step)
        [ -n "$status" ] || fail "the chain stopped before its $step step (exit $chain, $times)"
        [[ "$status" =~ ^[0-9]+$ ]] || fail "$times gives $step the status '$status'"
        if [[ " $needed_steps " == *" $step "* ]] && [ "$status" != 0 ]; then
            fail "the chain stopped at its $step step (exit $status, $out/$step.log)"
        fi
    done
    local bars_status reroute_status end_status
    bars_status=$(status_of bars)
    reroute_status=$(status_of reroute)
    end_status=$(status_of end)
    [ "$bars_status" -le 1 ] || fail "compare could not judge the bars (exit $bars_status, $out/bars.log)"
    [ "$reroute_status" -le 1 ] || fail "the reroute check could not run (exit $reroute_status, $out/reroute.log)"

    # Every bar once, with a verdict.
    local bars=$out/bars/bars.tsv expected
    [ -f "$bars" ] || fail "compare wrote no $bars"
    expected=$({
        echo "leakage_nw func typical"
        for mode in $modes; do
            echo "hold_violations $mode fast"; echo "hold_tns $mode fast"
            echo "setup_wns $mode slow"; echo "setup_tns $mode slow"
        done
        for mode in $modes; do
            for corner in slow typical fast; do
                for kind in slew capacitance fanout; do echo "new_${kind}_pins $mode $corner"; done
            done
        done
        echo "cell_area_um2 - -"
    } | sort)
    [ "$(head -n 1 "$bars")" = "$(printf 'bar\tmode\tcorner\tstart\tresult\tband\tlimit\tverdict')" ] ||
        fail "$bars has not the header of compare.tcl"
    local unread
    unread=$(awk -F '\t' 'NR > 1 && (NF != 8 || ($8 != "pass" && $8 != "fail"))' "$bars" | head -n 1)
    [ -z "$unread" ] || fail "$bars: cannot read '$unread'"
    [ "$(awk -F '\t' 'NR > 1 { print $1, $2, $3 }' "$bars" | sort)" = "$expected" ] ||
        fail "$bars does not hold each of the $(wc -l <<<"$expected") bars once"
    local failed count
    failed=$(awk -F '\t' 'NR > 1 && $8 == "fail" { print $1 "/" $2 "/" $3 }' "$bars")
    count=$(wc -l <<<"$expected")

    # The table, compare's exit and the chain's own ending must agree.
    if [ -z "$failed" ]; then
        [ "$bars_status" = 0 ] || fail "compare exited $bars_status, though $bars fails no bar"
        if [ "$reroute_status" = 0 ]; then
            [ "$end_status" = 0 ] && [ "$chain" = 0 ] || fail "every bar passes, but the chain ended with $end_status (exit $chain)"
            echo "every step and all $count bars pass, and a reroute round was kept"
            return 0
        fi
        fail "every bar passes, but the recovery kept no reroute round ($out/recover/summary.txt)"
    fi
    [ "$bars_status" = 1 ] || fail "compare exited $bars_status, though $bars fails $(echo $failed)"
    [ "$end_status" != 0 ] && [ "$chain" != 0 ] || fail "bars fail, but the chain ended with $end_status (exit $chain)"
    [ "$failed" = "leakage_nw/func/typical" ] || fail "bars fail besides leakage: $(echo $failed)"

    # The leakage miss. Its reason has the reroute round proposed and then
    # reverted after its back-out passes, so that round must have run.
    local summary=$out/recover/summary.txt number round=""
    [ "$reroute_status" != 0 ] || fail "leakage fails with a reroute round kept, which is not the listed miss"
    [ -f "$summary" ] || fail "the recovery wrote no $summary"
    for number in $(awk '/^Rounds$/ { inside = 1; next } inside && NF == 0 { exit }
            inside && $2 == "reverted" && $3 == "not" && $4 == "clean" { print $1 }' "$summary"); do
        if grep -q '^route ' "$out/recover/round$number/applied.txt" 2>/dev/null; then
            round=$number
            break
        fi
    done
    [ -n "$round" ] || fail "leakage fails and the recovery ran no reroute round that it reverted ($summary)"
    local figures
    figures=$(awk -F '\t' '$1 == "leakage_nw" { printf "%s nW against %s nW", $5, $7 }' "$bars")
    fail "leakage bar alone: $((count - 1)) of $count bars pass, leakage $figures, reroute round $round reverted"
}

if [ "${1:-}" = "-outcome" ]; then
    [ $# -eq 3 ] || fail "usage: tests/e2e/ci.test.sh -outcome FOLDER STATUS"
    outcome "$2" "$3"
    exit 0
fi

make --no-print-directory ci-e2e
outcome "${CI_BUILD:-build/ci}/e2e" $?
