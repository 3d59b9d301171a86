#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

table=tests/faults/faults.tsv
work=build/faults
logs=$work/logs
at_once=3
test_jobs=3
limit=1800
chosen=()
while [ $# -gt 0 ]; do
    case "$1" in
        -j) at_once=$2; shift 2 ;;
        -t) test_jobs=$2; shift 2 ;;
        -l) limit=$2; shift 2 ;;
        -f) table=$2; shift 2 ;;
        -h|--help)
            echo "usage: tests/faults/run.sh [-j FAULTS_AT_ONCE] [-t TEST_JOBS] [-l SECONDS_PER_CHECK] [-f TABLE] [ID...]"
            exit 0 ;;
        *) chosen+=("$1"); shift ;;
    esac
done
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
table=$(cd "$(dirname "$table")" 2>/dev/null && pwd)/$(basename "$table")

give_up() {
    echo "FAIL faults ($*)"
    echo "0 passed, 1 failed"
    exit 1
}

# TABLE
# One line per row: id, check and status, separated by \x1f so that empty
# fields survive the shell's word splitting.
[ -f "$table" ] || give_up "$table is missing"
rows=$(awk -F '\t' '
    NR == 1 {
        if ($0 != "id\tfile\tproc\tanchor\toperator\toriginal\tmutated\tcheck\tstatus") { print "BAD header"; exit }
        next
    }
    NF != 9 { print "BAD line " NR " has " NF " fields"; exit }
    { print $1 "\x1f" $8 "\x1f" $9 }' "$table")
[[ "$rows" == BAD* ]] && give_up "$table: ${rows#BAD }"
[ -n "$rows" ] || give_up "$table has no rows"

declare -A check_of status_of
order=()
while IFS=$'\x1f' read -r id check status; do
    if [ ${#chosen[@]} -gt 0 ] && [[ " ${chosen[*]} " != *" $id "* ]]; then
        continue
    fi
    order+=("$id")
    check_of[$id]=$check
    status_of[$id]=$status
done <<<"$rows"
[ ${#order[@]} -gt 0 ] || give_up "no row of $table matches: ${chosen[*]}"

planted=()
commands=()
for id in "${order[@]}"; do
    case "${status_of[$id]}" in
        dropped*|equivalent*) continue ;;
    esac
    planted+=("$id")
    IFS=$'\x1f' read -r -a parts <<<"${check_of[$id]//; /$'\x1f'}"
    for command in "${parts[@]}"; do
        known=0
        for other in "${commands[@]}"; do
            [ "$other" = "$command" ] && known=1
        done
        [ $known = 1 ] || commands+=("$command")
    done
done
[ ${#planted[@]} -gt 0 ] || give_up "every chosen row is dropped or equivalent, so nothing was planted"

# COPIES
# A copy holds the checkout's files, its own build folder with the unit test
# cases, and links to the prebuilt files that its checks name. The links are
# read only by those checks.
make_copy() {
    local copy=$1 check=$2
    rm -rf "$copy"
    mkdir -p "$copy/build"
    git ls-files -z --cached --others --exclude-standard |
        rsync -a --from0 --ignore-missing-args --files-from=- ./ "$copy/" || return 1
    local case
    for case in build/cases/*/; do
        [ -d "$case" ] || continue
        case=$(basename "$case")
        mkdir -p "$copy/build/cases"
        flock "build/cases.$case.lock" cp -a "build/cases/$case" "$copy/build/cases/" || return 1
    done
    # A link may point at a file that is still being built (the netlist below).
    local path
    for path in $(grep -o 'build/[^ ;]*' <<<"$check"); do
        mkdir -p "$copy/$(dirname "$path")"
        ln -sfn "$root/$path" "$copy/$path"
    done
}

# Runs a command in a copy, with the tool taken from that copy.
in_copy() {
    local copy=$1 command=$2
    # The suite's end-to-end test runs the block's flow, which a fault in the
    # tool does not need, so a copy runs the unit tests alone.
    [ "$command" = "tests/run.sh" ] && command="tests/run.sh unit/"
    (cd "$copy" && exec env -u TOOL_ROOT -u ANAHUAC_LIB timeout --kill-after=30 "$limit" bash -c "$command")
}

# Every descendant of a process, then the process itself. GNU timeout puts each
# test in a process group of its own, so the tree is walked by parent.
kill_tree() {
    local queue=("$1") found=() pid
    while [ ${#queue[@]} -gt 0 ]; do
        pid=${queue[0]}
        queue=("${queue[@]:1}")
        found+=("$pid")
        queue+=($(ps -o pid= --ppid "$pid" 2>/dev/null))
    done
    kill -TERM "${found[@]}" 2>/dev/null
    local waited=0
    while [ $waited -lt 20 ] && kill -0 "${found[@]}" 2>/dev/null; do
        sleep 1
        waited=$((waited + 1))
    done
    kill -KILL "${found[@]}" 2>/dev/null
}

signoff_items() {
    local copy=$1 report
    report=$(ls -t "$copy"/build/signoff/*/report.json 2>/dev/null | head -n 1)
    [ -n "$report" ] || return 1
    python3 - "$report" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
for name, check in report.get("checks", {}).items():
    for item in check.get("items", []):
        text = " ".join(str(item.get("text", "")).split())
        print(f"{name}:{item['name']}\t{item['status']}\t{text}")
EOF
}

test_trace() {
    grep -rlq 'invoked from within' "$1/build/tests/$2" "$1/build/tests/$2.log" 2>/dev/null
}

# NETLIST
# The early sign-off check of the core's constraints reads the core's
# synthesized netlist, which nothing else in make test builds. It is
# synthesized from the checkout (about two minutes) while the clean copy's
# other checks run, and kept while its inputs are unchanged.
synth=$work/synth
netlist=$synth/results/asap7/core/base/1_2_yosys.v
synthesize() {
    local key
    key=$( { find blocks/core/rtl blocks/core/sdc blocks/core/flow -type f -print0 | sort -z | xargs -0 sha256sum
             find "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" -type f -print0 | sort -z | xargs -0 sha256sum
             sha256sum "$(command -v yosys)"; } | sha256sum)
    if [ -s "$netlist" ] && [ "$key" = "$(cat "$synth/inputs.sha256" 2>/dev/null)" ]; then
        echo "the core's netlist is up to date"
        return 0
    fi
    rm -rf "$synth"
    mkdir -p "$synth/source/blocks/core"
    cp -r blocks/core/rtl blocks/core/sdc blocks/core/flow "$synth/source/blocks/core/"
    (cd "$synth/source" && make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/blocks/core/flow/config.mk" \
        WORK_HOME="$root/$synth" NUM_CORES=4 synth) || return 1
    test -s "$netlist" || return 1
    echo "$key" >"$synth/inputs.sha256"
}

uses_netlist() {
    [[ "$1" == *"$netlist"* ]]
}

# CLEAN COPY
# Every check must pass here, because a check that fails without the fault
# can catch nothing.
clean=$work/clean
mkdir -p "$logs/clean"
rm -f "$logs"/clean/* "$logs/synth.log"
synthesis=""
for command in "${commands[@]}"; do
    if uses_netlist "$command" && [ -z "$synthesis" ]; then
        began=$SECONDS
        synthesize >"$logs/synth.log" 2>&1 &
        synthesis=$!
    fi
done
make_copy "$clean" "${commands[*]}" || give_up "cannot copy the checkout to $clean"

clean_check() {
    local command=${commands[$1]}
    local log=$logs/clean/check$1.log
    in_copy "$clean" "$command" >"$log" 2>&1
    echo $? >"$log.status"
    case "$command" in
        signoff\ run*) signoff_items "$clean" >"$log.items" ;;
    esac
}

for index in "${!commands[@]}"; do
    uses_netlist "${commands[$index]}" || clean_check $index &
done
synthesis_note=""
if [ -n "$synthesis" ]; then
    if wait $synthesis; then
        synthesis_note="core netlist: $((SECONDS - began)) s"
    else
        synthesis_note="core netlist: FAILS ($logs/synth.log)"
    fi
    for index in "${!commands[@]}"; do
        uses_netlist "${commands[$index]}" && clean_check $index &
    done
fi
wait

declare -A clean_passing
clean_notes=()
for index in "${!commands[@]}"; do
    command=${commands[$index]}
    log=$logs/clean/check$index.log
    status=$(cat "$log.status")
    case "$command" in
        tests/run.sh*)
            for name in $(sed -n 's/^PASS \([^ ]*\) .*/\1/p' "$log"); do
                clean_passing[$name]=1
            done
            clean_notes+=("unit tests: $(tail -n 1 "$log")") ;;
        *)
            if [ "$status" = 0 ]; then
                clean_notes+=("${command%% --*}: passes")
            else
                clean_notes+=("${command%% --*}: FAILS, exit $status ($log)")
            fi ;;
    esac
done
[ -n "$synthesis_note" ] && clean_notes+=("$synthesis_note")
joined=$(printf '%s; ' "${clean_notes[@]}")
echo "clean copy: ${joined%; } ($logs/clean)"

# FAULTS

# Unit tests, fail-fast: only the tests that pass in the clean copy run, and
# the run stops at the first one that fails by its own assertion.
judge_units() {
    local copy=$1 log=$2
    local names=("${!clean_passing[@]}")
    if [ ${#names[@]} -eq 0 ]; then
        echo "no unit test passes in the clean copy"
        return 1
    fi
    (cd "$copy" && exec env -u TOOL_ROOT -u ANAHUAC_LIB timeout --kill-after=30 "$limit" \
        tests/run.sh -j "$test_jobs" "${names[@]}") >"$log" 2>&1 &
    local pid=$! caught="" crashed=() seen=" " line name reason
    while :; do
        local running=1
        kill -0 "$pid" 2>/dev/null || running=0
        while read -r line; do
            name=$(awk '{print $2}' <<<"$line")
            [[ "$seen" == *" $name "* ]] && continue
            seen+="$name "
            if [ -z "${clean_passing[$name]:-}" ]; then
                continue
            fi
            reason=$(sed -E 's/^FAIL [^ ]* \((.*)\) [^ ]*$/\1/' <<<"$line")
            if grep -aq '^FAIL: ' "$copy/build/tests/$name.log" 2>/dev/null; then
                caught="unit test $name: $reason"
                if test_trace "$copy" "$name" && ! test_trace "$clean" "$name"; then
                    caught+="; tool error"
                fi
                break
            fi
            crashed+=("$name")
        done < <(grep -a '^FAIL ' "$log")
        if [ -n "$caught" ]; then
            kill_tree "$pid"
            wait "$pid" 2>/dev/null
            echo "$caught"
            return 0
        fi
        if [ $running = 0 ]; then
            break
        fi
        sleep 2
    done
    wait "$pid"
    local status=$?
    local summary
    summary=$(tail -n 1 "$log")
    [ $status = 124 ] && summary="the run timed out after $limit s"
    if [ ${#crashed[@]} -gt 0 ]; then
        summary+="; crashed with no assertion: ${crashed[*]}"
    fi
    echo "no unit test caught it ($summary)"
    return 1
}

judge_freeze() {
    local copy=$1 log=$2 command=$3 clean_status=$4
    in_copy "$copy" "$command" >"$log" 2>&1
    local status=$?
    if [ "$clean_status" != 0 ]; then
        echo "freeze check fails in the clean copy too"
        return 1
    fi
    if [ $status = 1 ] && grep -q 'changed since it was recorded' "$log"; then
        echo "freeze check: $(grep -c '^>' "$log") input changed"
        return 0
    fi
    echo "freeze check exit $status, no change reported"
    return 1
}

judge_signoff() {
    local copy=$1 log=$2 command=$3 clean_items=$4
    rm -rf "$copy/build/signoff"
    in_copy "$copy" "$command" >"$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -a '^SIGNOFF ' "$log" | tail -n 1 | awk '{print $1, $2}')
    if ! signoff_items "$copy" >"$log.items"; then
        echo "signoff early: no report (exit $status, ${verdict:-no verdict})"
        return 1
    fi
    local failed
    failed=$(awk -F '\t' 'NR == FNR { if ($2 == "pass") clean[$1] = 1; next }
        $2 == "fail" && ($1 in clean) { print $1 ": " $3 }' "$clean_items" "$log.items" | head -n 3)
    if [ -n "$failed" ]; then
        echo "signoff early: $(tr '\n' ';' <<<"$failed" | sed 's/;$//; s/;/; /g')"
        return 0
    fi
    local errors
    errors=$(awk -F '\t' '$2 == "error" { print $1 }' "$log.items" | tr '\n' ' ')
    if [ -n "$errors" ]; then
        echo "signoff early: no item went from pass to fail, and these could not run: ${errors% } (${verdict:-no verdict})"
    else
        echo "signoff early: no item failed (${verdict:-no verdict})"
    fi
    return 1
}

run_fault() {
    local id=$1
    local copy=$work/$id folder=$logs/$id
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! make_copy "$copy" "${check_of[$id]}"; then
        echo "MISSED $id (cannot copy the checkout)" >"$folder/result"
        return
    fi
    if ! (cd "$copy" && tclsh tests/faults/draw.tcl -plant "$id" -table "$table") >"$folder/plant.log" 2>&1; then
        echo "MISSED $id ($(tail -n 1 "$folder/plant.log" | sed 's/^draw: //'))" >"$folder/result"
        return
    fi
    local target
    target=$(sed -n 's/^planted [^ ]* in \([^ ]*\) line .*/\1/p' "$folder/plant.log")
    diff -u "$clean/$target" "$copy/$target" >"$folder/plant.diff" 2>&1

    local parts command index found=0 notes=() note
    IFS=$'\x1f' read -r -a parts <<<"${check_of[$id]//; /$'\x1f'}"
    for command in "${parts[@]}"; do
        for index in "${!commands[@]}"; do
            [ "${commands[$index]}" = "$command" ] && break
        done
        local log=$folder/check$index.log clean_log=$logs/clean/check$index.log
        case "$command" in
            tests/run.sh*)
                note=$(judge_units "$copy" "$log") && found=1 ;;
            scripts/freeze.sh*)
                note=$(judge_freeze "$copy" "$log" "$command" "$(cat "$clean_log.status")") && found=1 ;;
            signoff\ run*)
                note=$(judge_signoff "$copy" "$log" "$command" "$clean_log.items") && found=1 ;;
            *)
                note="no rule to judge '$command'" ;;
        esac
        notes+=("$note")
    done
    local joined
    joined=$(printf '%s; ' "${notes[@]}")
    joined=${joined%; }
    if [ $found = 1 ]; then
        echo "CAUGHT $id ($joined)" >"$folder/result"
    else
        echo "MISSED $id ($joined)" >"$folder/result"
    fi
}

running=0
for id in "${planted[@]}"; do
    while [ $running -ge "$at_once" ]; do
        wait -n
        running=$((running - 1))
    done
    run_fault "$id" &
    running=$((running + 1))
done
wait

# RESULTS
passed=0
failed=0
for id in "${order[@]}"; do
    case "${status_of[$id]}" in
        dropped*|equivalent*)
            echo "SKIPPED $id (${status_of[$id]})"
            continue ;;
    esac
    result=$(cat "$logs/$id/result" 2>/dev/null)
    [ -n "$result" ] || result="MISSED $id (the run left no result)"
    echo "$result"
    if [[ "$result" == CAUGHT* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
