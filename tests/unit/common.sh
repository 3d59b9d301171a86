set -u
cd "$(dirname "${BASH_SOURCE[0]}")/../.."
ROOT=$(pwd)
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
TEST_NAME=${TEST_NAME:-$(basename "$0" .test.sh)}
WORK=build/tests/$TEST_NAME
rm -rf "$WORK"
mkdir -p "$WORK"

# The tool under test. A planted copy is given as TOOL_ROOT (a folder with bin/ and lib/anahuac/).
TOOL_ROOT=${TOOL_ROOT:-$ROOT}
TOOL=$TOOL_ROOT/bin/anahuac-pwr
export ANAHUAC_LIB=$TOOL_ROOT/lib/anahuac

# The runner shows the last such line as the reason.
fail() {
    echo "FAIL: $*"
    exit 1
}

note() {
    echo "-- $*"
}

need_tool() {
    [ -x "$TOOL" ] || fail "the tool is missing: $TOOL"
    [ -d "$ANAHUAC_LIB" ] || fail "the package is missing: $ANAHUAC_LIB"
    command -v openroad >/dev/null || fail "openroad is not on PATH"
}

need_lib() {
    local file
    for file in "$@"; do
        [ -f "$ANAHUAC_LIB/$file" ] || fail "the package has no $file"
    done
}

# Builds the case unless its inputs are unchanged; tests that share a case wait for each other.
need_case() {
    local case=$1
    (
        exec 9>"build/cases.$case.lock"
        flock 9
        CASE=$case openroad -exit -no_init tests/cases/build_case.tcl >"$WORK/case-$case.log" 2>&1
    ) || fail "case $case does not build ($WORK/case-$case.log)"
    [ -f "build/cases/$case/anahuac.cfg" ] || fail "case $case has no configuration"
}

# A copy of a configuration with some keys set again; a later set wins.
config_with() {
    local from=$1 to=$2
    shift 2
    cp "$from" "$to"
    while [ $# -gt 1 ]; do
        printf 'set %s %s\n' "$1" "$2" >>"$to"
        shift 2
    done
}

# Runs the tool; its status is in RC and its output in WORK/LABEL.out.
anahuac() {
    local label=$1
    shift
    note "anahuac-pwr $*"
    local began=$(date +%s)
    "$TOOL" "$@" >"$WORK/$label.out" 2>&1
    RC=$?
    note "exit $RC after $(( $(date +%s) - began )) s ($WORK/$label.out)"
}

# The same in the background; wait, then read the status with status_of LABEL.
anahuac_background() {
    local label=$1
    shift
    note "anahuac-pwr $* &"
    ( "$TOOL" "$@" >"$WORK/$label.out" 2>&1; echo $? >"$WORK/$label.status" ) &
}

status_of() {
    cat "$WORK/$1.status" 2>/dev/null || echo none
}

# A copy of a configuration changed by a Tcl script that edits the dict cfg.
config_edit() {
    local from=$1 to=$2 script=$3
    cat >"$WORK/config_edit.tcl" <<TCL
source tests/unit/common.tcl
set cfg [check::config $from]
$script
check::write_config $to \$cfg
TCL
    tclsh "$WORK/config_edit.tcl" >"$WORK/config_edit.log" 2>&1 || fail "cannot write $to ($WORK/config_edit.log)"
}

# Runs a Tcl script in openroad with our helpers loaded; a Tcl error fails the test.
openroad_script() {
    local label=$1 body=$2
    cat >"$WORK/$label.run.tcl" <<EOF
source tests/unit/common.tcl
if {[catch {source $body} message]} {
  puts \$::errorInfo
  check::fail "$label: \$message"
}
exit 0
EOF
    note "openroad $body"
    openroad -exit -no_init -threads 2 "$WORK/$label.run.tcl" >"$WORK/$label.log" 2>&1
    local status=$?
    grep -a '^FAIL: \|^-- ' "$WORK/$label.log"
    [ $status -eq 0 ] || fail "$(grep -a '^FAIL: ' "$WORK/$label.log" | tail -n 1 | cut -c7-) ($WORK/$label.log)"
}

# Our own slack of every endpoint of one mode: slack_table LABEL CONFIG MODE ODB SPEF_FOLDER TABLE
slack_table() {
    local label=$1 config=$2 mode=$3 odb=$4 spefs=$5 table=$6
    [ -f "$odb" ] || fail "$label: no database $odb"
    cat >"$WORK/$label.tcl" <<TCL
set cfg [check::config $config]
set spefs [dict create slow $spefs/slow.spef typical $spefs/typical.spef fast $spefs/fast.spef]
check::write_slack_table \$cfg $mode $odb \$spefs $table
TCL
    openroad_script "$label" "$WORK/$label.tcl"
}

tclsh_script() {
    local label=$1 body=$2
    cat >"$WORK/$label.run.tcl" <<EOF
source tests/unit/common.tcl
if {[catch {source $body} message]} {
  puts \$::errorInfo
  check::fail "$label: \$message"
}
exit 0
EOF
    tclsh "$WORK/$label.run.tcl" >"$WORK/$label.log" 2>&1
    local status=$?
    grep -a '^FAIL: \|^-- ' "$WORK/$label.log"
    [ $status -eq 0 ] || fail "$(grep -a '^FAIL: ' "$WORK/$label.log" | tail -n 1 | cut -c7-) ($WORK/$label.log)"
}

# Rows of report.tsv with one outcome.
outcome_count() {
    local report=$1 outcome=$2
    [ -f "$report" ] || fail "no report $report"
    awk -F '\t' -v want="$outcome" 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "outcome") column = i; next }
        column && $column == want { count++ } END { print count + 0 }' "$report"
}

# On bad input the run folder holds error.txt and run.log and nothing else.
only_error_written() {
    local out=$1
    [ -s "$out/error.txt" ] || fail "$out/error.txt is missing or empty"
    local others
    others=$(cd "$out" && find . -mindepth 1 ! -name error.txt ! -name run.log | head -n 5)
    [ -z "$others" ] || fail "bad input left files in $out: $(echo $others)"
}

no_database() {
    local out=$1
    local found
    found=$(find "$out" -name '*.odb' -o -name '*.def' -o -name 'result.v' 2>/dev/null | head -n 3)
    [ -z "$found" ] || fail "a database was written: $(echo $found)"
}

# One recovery of a case shared by the tests that only read its outputs. It is
# kept under a key of the tool's files and the case, so a changed tool runs again.
shared_recovery() {
    local case=$1
    local key
    key=$( (find "$TOOL_ROOT/bin" "$ANAHUAC_LIB" -type f | sort | xargs cat; cat "build/cases/$case/inputs.sha256") | sha256sum | cut -c1-16)
    local dir=build/tests/shared/recover-$case-$key
    mkdir -p build/tests/shared
    (
        exec 9>"build/tests/shared/recover-$case.lock"
        flock 9
        if [ ! -f "$dir/status" ]; then
            rm -rf "$dir"
            mkdir -p "$dir"
            "$TOOL" recover -config "build/cases/$case/anahuac.cfg" -out "$dir/run" >"$dir/recover.out" 2>&1
            echo $? >"$dir/status"
        fi
    )
    RECOVERY=$dir/run
    RECOVERY_RC=$(cat "$dir/status")
    note "shared recovery $RECOVERY exit $RECOVERY_RC"
    [ "$RECOVERY_RC" = 0 ] || fail "the recovery of $case exits $RECOVERY_RC ($dir/recover.out)"
}
