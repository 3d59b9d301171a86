#!/usr/bin/env bash
# Usage: scripts/memory_gate.sh GB COMMAND [ARG...]
# Runs COMMAND once GB of memory can be reserved for it. Reservations live in
# a ledger shared by every gated process on the machine, and one ends with its
# process, so heavy stages of different runs never overlap beyond the limit.
set -euo pipefail

need=${1:?memory estimate in GB}
shift
[[ $need =~ ^[0-9]+$ ]] || { echo "memory_gate: estimate '$need' is not a whole number of GB" >&2; exit 2; }
[ $# -gt 0 ] || { echo "memory_gate: no command" >&2; exit 2; }

asked=$(date +%s)
ledger=${MEMORY_GATE_DIR:-/tmp/anahuac-memory-gate}
total=$(awk '/^MemTotal:/ {print int($2 / 1048576)}' /proc/meminfo)
limit=${MEMORY_GATE_GB:-$((total - 4))}
mkdir -p "$ledger"

# A stage larger than the limit would wait for ever, so it runs alone.
if [ "$need" -gt "$limit" ]; then
    need=$limit
fi

# ADMISSION
# The ledger is read and written under one lock. Entries of ended processes
# are dropped, and the free memory must cover the estimate as well, since
# ungated programs (a stock flow, say) hold memory that the ledger never sees.
exec 9>"$ledger/lock"
while true; do
    flock 9
    reserved=0
    for entry in "$ledger"/*.gb; do
        [ -e "$entry" ] || continue
        pid=$(basename "$entry" .gb)
        if kill -0 "$pid" 2>/dev/null; then
            reserved=$((reserved + $(cat "$entry")))
        else
            rm -f "$entry"
        fi
    done
    available=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)
    if [ $((reserved + need)) -le "$limit" ] && { [ "$reserved" -eq 0 ] || [ "$available" -ge "$need" ]; }; then
        echo "$need" > "$ledger/$$.gb"
        flock -u 9
        break
    fi
    flock -u 9
    sleep 15
done
exec 9>&-

# The command takes over this process, so the entry ends with it. With
# MEMORY_GATE_RECORD set to a file, each gated command's estimate, wait at
# the gate, peak resident memory (the largest of its processes), wall time
# and command line are appended to it, so that estimates and budgets can be
# set from measurements.
if [ -n "${MEMORY_GATE_RECORD:-}" ]; then
    waited=$(( $(date +%s) - asked ))
    exec /usr/bin/time -a -o "$MEMORY_GATE_RECORD" -f "$need	$waited	%M	%e	%C" "$@"
fi
exec "$@"
