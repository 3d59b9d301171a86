#!/usr/bin/env bash
# Runs the test suite and the planted faults, and sums their counts.
set -u
cd "$(dirname "$0")/.."
mkdir -p build

tests/run.sh 2>&1 | tee build/test_suite.log
tests/faults/run.sh 2>&1 | tee build/test_faults.log

# COUNTS
passed=0
failed=0
broken=0
for log in build/test_suite.log build/test_faults.log; do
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
# A failure passes only if tests/pending lists it, and a listed row must still fail.
failures=$( (sed -n 's/^FAIL \([^ ]*\) .*/\1/p' build/test_suite.log | sed 's|^|unit/|; s|^unit/e2e/|e2e/|'
             sed -n 's/^MISSED \([^ ]*\).*/fault\/\1/p' build/test_faults.log) | sort -u)
# A row marked 'unstable' in its second column may pass or fail, because its
# result moves with routing noise; either outcome is printed.
listed=$(grep -v '^#' tests/pending | cut -f1 | sed '/^$/d' | sort -u)
unstable=$(grep -v '^#' tests/pending | awk -F'\t' '$2 == "unstable" {print $1}' | sort -u)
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

echo "$passed passed, $failed failed"
[ "$broken" -eq 0 ]
