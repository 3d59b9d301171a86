#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
need_case pipe_reroute

# pipe_reroute is the same netlist placed and routed on another floorplan, so its
# SPEF has the same nets and pins and annotates every driver of pipe.
cmp -s build/cases/pipe/start.v build/cases/pipe_reroute/start.v || {
    diff <(grep -v '^//' build/cases/pipe/start.v) <(grep -v '^//' build/cases/pipe_reroute/start.v) >/dev/null ||
        fail "pipe and pipe_reroute do not share one netlist"
}
other=build/cases/pipe_reroute
config_with build/cases/pipe/anahuac.cfg "$WORK/other.cfg" spef "{slow $other/slow.spef typical $other/typical.spef fast $other/fast.spef}"

anahuac_background good check -config build/cases/pipe/anahuac.cfg -out "$WORK/good"
anahuac_background check check -config "$WORK/other.cfg" -out "$WORK/check"
anahuac_background recover recover -config "$WORK/other.cfg" -out "$WORK/recover"
wait

[ "$(status_of good)" = 0 ] || fail "check with the case's own SPEF exits $(status_of good) ($WORK/good.out)"
for run in check recover; do
    status=$(status_of $run)
    [ "$status" = 1 ] || fail "$run with another route's SPEF exits $status, not 1 ($WORK/$run.out)"
    only_error_written "$WORK/$run"
    grep -qi 'spef' "$WORK/$run/error.txt" || fail "$run: the error does not speak of the SPEF: $(head -c 200 "$WORK/$run/error.txt")"
    note "$run: $(head -c 200 "$WORK/$run/error.txt")"
done
echo "passed"
