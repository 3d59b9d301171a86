#!/usr/bin/env bash
# Runs the test suite (unit tests and the CI block's end-to-end chain) and the
# planted faults side by side, and sums their counts.
set -u
cd "$(dirname "$0")/.."
mkdir -p build

began=$SECONDS
tests/run.sh > build/test_suite.log 2>&1 &
suite=$!
tests/faults/run.sh > build/test_faults.log 2>&1 &
faults=$!
wait $faults
echo "faults ran in $((SECONDS - began)) s"
wait $suite
echo "suite ran in $((SECONDS - began)) s"
cat build/test_suite.log build/test_faults.log
if [ -f build/ci/e2e/times.tsv ]; then
    echo "CI block chain, seconds a part:"
    sed 1d build/ci/e2e/times.tsv | tr '\t' ' ' | sed 's/^/  /'
fi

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
# result moves with routing noise; either outcome is printed. A row marked
# 'outside' names a test that make test does not run.
listed=$(grep -v '^#' tests/pending | awk -F'\t' '$2 != "outside" {print $1}' | sed '/^$/d' | sort -u)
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
