#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

jobs=4
limit=240
patterns=()
while [ $# -gt 0 ]; do
    case "$1" in
        -j) jobs=$2; shift 2 ;;
        -t) limit=$2; shift 2 ;;
        -h|--help)
            echo "usage: tests/run.sh [-j JOBS] [-t SECONDS] [PATTERN...]"
            echo "a pattern selects the tests whose name under tests/ contains it (unit, floor_setup)"
            exit 0 ;;
        *) patterns+=("$1"); shift ;;
    esac
done

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
logs=build/tests
mkdir -p "$logs"

# Shared recoveries are kept under a key of the tool's files; those of older tools go.
if [ -d "$logs/shared" ]; then
    find "$logs/shared" -mindepth 1 -maxdepth 1 -type d -mmin +240 -exec rm -rf {} +
fi

# SELECTION
tests=()
for file in tests/e2e/*.test.sh tests/unit/*.test.sh; do
    name=${file#tests/}
    name=${name%.test.sh}
    if [ ${#patterns[@]} -eq 0 ]; then
        tests+=("$name")
        continue
    fi
    for pattern in "${patterns[@]}"; do
        if [[ "$name" == *"$pattern"* ]]; then
            tests+=("$name")
            break
        fi
    done
done
if [ ${#tests[@]} -eq 0 ]; then
    echo "FAIL selection (no test matches: ${patterns[*]:-all})"
    echo "0 passed, 1 failed"
    exit 1
fi

start=$(date +%s)
passed=0
failed=0

report() {
    local name=$1 status=$2 seconds=$3
    local log=$logs/${name#unit/}.log
    if [ "$status" = 0 ]; then
        echo "PASS ${name#unit/} (${seconds} s, $log)"
        passed=$((passed + 1))
        return
    fi
    local reason
    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
        local own
        own=$(sed -n 's/^# time limit: \([0-9]*\)$/\1/p' "tests/$name.test.sh" 2>/dev/null | head -n 1)
        reason="timed out after ${own:-$limit} s"
    else
        reason=$(grep -a '^FAIL: ' "$log" | tail -n 1 | cut -c7-200)
        [ -n "$reason" ] || reason="exit $status: $(grep -av '^\s*$' "$log" | tail -n 1 | cut -c1-160)"
    fi
    echo "FAIL ${name#unit/} ($reason) $log"
    failed=$((failed + 1))
}

# CASES
# Built once before the tests, side by side; a test whose case failed to build
# fails on its own when it finds the case missing.
cases=$(grep -ho 'need_case [a-z_]*' $(printf 'tests/%s.test.sh ' "${tests[@]}") | awk '{print $2}' | sort -u)
mkdir -p "$logs/cases"
for case in $cases; do
    (
        exec 9>"build/cases.$case.lock"
        flock 9
        CASE=$case CASE_THREADS=2 timeout "$limit" openroad -exit -no_init tests/cases/build_case.tcl \
            >"$logs/cases/$case.log" 2>&1
    ) &
done
wait
for case in $cases; do
    [ -f "build/cases/$case/inputs.sha256" ] || echo "case $case failed to build ($logs/cases/$case.log)"
done
echo "cases built in $(( $(date +%s) - start )) s ($logs/cases)"

# TESTS
# A recovery that several tests read is started first in a slot of its own, and
# those tests go last, so that they seldom wait for it.
declare -A began
declare -A process
running=0
run_one() {
    local name=$1
    local log=$logs/${name#unit/}.log
    local seconds
    # A test may ask for a longer limit on a line '# time limit: SECONDS'.
    seconds=$(sed -n 's/^# time limit: \([0-9]*\)$/\1/p' "tests/$name.test.sh" | head -n 1)
    mkdir -p "$(dirname "$log")"
    rm -rf "${logs:?}/${name#unit/}"
    TEST_NAME=${name#unit/} timeout --kill-after=15 "${seconds:-$limit}" bash "tests/$name.test.sh" >"$log" 2>&1
}

run_shared() {
    local case=$1
    TEST_NAME=shared-$case timeout --kill-after=15 $((2 * limit)) bash -c \
        "source tests/unit/common.sh; need_tool; need_case $case; shared_recovery $case" >"$logs/shared-$case.log" 2>&1
}

collect() {
    local pid status name
    wait -n -p pid
    status=$?
    # wait -n can hand back a case build that the plain wait above has reaped
    if [ -z "$pid" ] || [ -z "${process[$pid]+set}" ]; then
        if [ "$status" = 127 ]; then
            for pid in "${!process[@]}"; do
                [[ "${process[$pid]}" == shared:* ]] || report "${process[$pid]}" 127 0
            done
            process=()
            running=0
        fi
        return
    fi
    name=${process[$pid]}
    if [[ "$name" == shared:* ]]; then
        [ "$status" = 0 ] || echo "shared recovery ${name#shared:} failed ($logs/shared-${name#shared:}.log)"
    else
        report "$name" "$status" $(( $(date +%s) - ${began[$name]} ))
    fi
    unset "process[$pid]"
    running=$((running - 1))
}

shared=$(grep -ho 'shared_recovery [a-z_]*' $(printf 'tests/%s.test.sh ' "${tests[@]}") | awk '{print $2}' | sort -u)
for case in $shared; do
    run_shared "$case" &
    process[$!]=shared:$case
    running=$((running + 1))
done
ordered=()
for name in "${tests[@]}"; do
    [[ "$name" == e2e/* ]] && ordered+=("$name")
done
for name in "${tests[@]}"; do
    [[ "$name" == e2e/* ]] && continue
    grep -q 'shared_recovery ' "tests/$name.test.sh" || ordered+=("$name")
done
for name in "${tests[@]}"; do
    [[ "$name" == e2e/* ]] && continue
    grep -q 'shared_recovery ' "tests/$name.test.sh" && ordered+=("$name")
done

for name in "${ordered[@]}"; do
    while [ "$running" -ge "$jobs" ]; do
        collect
    done
    began[$name]=$(date +%s)
    run_one "$name" &
    process[$!]=$name
    running=$((running + 1))
done
while [ "$running" -gt 0 ]; do
    collect
done

echo "suite ran in $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
