#!/usr/bin/env bash
# Runs the test suite (unit tests and the CI block's end-to-end chain) and the
# planted faults side by side, and sums their counts. With '-logs SUITE FAULTS
# [PENDING]' it only sums two logs of earlier runs against a pending list.
set -u
cd "$(dirname "$0")/.."
mkdir -p build

suite_log=build/test_suite.log
faults_log=build/test_faults.log
pending=tests/pending
if [ "${1:-}" = "-logs" ]; then
    [ $# -ge 3 ] || { echo "usage: scripts/test_all.sh [-logs SUITE_LOG FAULTS_LOG [PENDING]]"; exit 2; }
    suite_log=$2
    faults_log=$3
    pending=${4:-$pending}
else
    began=$SECONDS
    tests/run.sh > $suite_log 2>&1 &
    suite=$!
    tests/faults/run.sh > $faults_log 2>&1 &
    faults=$!
    wait $faults
    echo "faults ran in $((SECONDS - began)) s"
    wait $suite
    echo "suite ran in $((SECONDS - began)) s"
    cat $suite_log $faults_log
    if [ -f build/ci/e2e/times.tsv ]; then
        echo "CI block chain, seconds and exit status a step:"
        sed 1d build/ci/e2e/times.tsv | tr '\t' ' ' | sed 's/^/  /'
    fi
fi

# COUNTS
passed=0
failed=0
broken=0
for log in "$suite_log" "$faults_log"; do
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$line" ]; then
        echo "no count line in $log"
        broken=1
        continue
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done

# PENDING
# A failure passes only if tests/pending lists it and the test gave the outcome
# that the row accepts, and a listed row must still fail.
[ -f "$pending" ] || { echo "no pending list $pending"; broken=1; }
rows=$(grep -v '^#' "$pending" 2>/dev/null | sed '/^$/d')
reasons=$( (sed -n 's/^FAIL \([^ ]*\) (\(.*\)) [^ ]*$/\1\t\2/p' "$suite_log" | sed 's|^|unit/|; s|^unit/e2e/|e2e/|'
            sed -n 's/^MISSED \([^ ]*\) (\(.*\))$/fault\/\1\t\2/p' "$faults_log") | sort -u)
failures=$( (sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$suite_log" | sed 's|^|unit/|; s|^unit/e2e/|e2e/|'
             sed -n 's/^MISSED \([^ ]*\).*/fault\/\1/p' "$faults_log") | sort -u)
# A row marked 'unstable' in its second column may pass or fail, because its
# result moves with routing noise; either outcome is printed. A row marked
# 'outside' names a test that make test does not run.
listed=$(awk -F'\t' '$2 != "outside" {print $1}' <<<"$rows" | sed '/^$/d' | sort -u)
unstable=$(awk -F'\t' '$2 == "unstable" {print $1}' <<<"$rows" | sort -u)
unlisted=$(comm -23 <(echo "$failures" | sed '/^$/d') <(echo "$listed"))
stale=$(comm -13 <(echo "$failures" | sed '/^$/d') <(echo "$listed") | comm -23 - <(echo "$unstable"))
for name in $unstable; do
    if echo "$failures" | grep -qx "$name"; then
        echo "listed as unstable, failed this time: $name"
    else
        echo "listed as unstable, passed this time: $name"
    fi
done
for name in $unlisted; do echo "failure not in tests/pending: $name"; broken=1; done
for name in $stale; do echo "tests/pending lists $name, which no longer fails: remove the row"; broken=1; done

# OUTCOMES
# The third column is the start of the one reason with which the test may
# fail. Any other reason (a time-out, a crash, another failed check) fails.
for name in $(comm -12 <(echo "$failures" | sed '/^$/d') <(echo "$listed")); do
    accepted=$(awk -F'\t' -v name="$name" '$1 == name {print $3}' <<<"$rows" | head -n 1)
    reason=$(awk -F'\t' -v name="$name" '$1 == name {print $2}' <<<"$reasons" | head -n 1)
    if [ -z "$accepted" ]; then
        echo "tests/pending gives $name no outcome, so no failure of it is accepted: $reason"
        broken=1
    elif [ "${reason#"$accepted"}" = "$reason" ]; then
        echo "$name failed with '$reason', not with the listed outcome '$accepted'"
        broken=1
    else
        echo "listed failure with its listed outcome: $name ($reason)"
    fi
done

echo "$passed passed, $failed failed"
[ "$broken" -eq 0 ]
