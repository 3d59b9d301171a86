# Hooks are sourced inside procs, so the stage is read from the caller's hook name.
set step ""
for {set level [info level]} {$level > 0} {incr level -1} {
    set call [info level $level]
    if {[lindex $call 0] eq "source_step_tcl"} {
        set step [string tolower [lindex $call 2]]
    }
}

foreach corner $::env(CORNERS) {
    puts [format "SLACK %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $step $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
