# The stock report reads the SPEF once, which leaves the fast corner's hold a
# few ps off. Each corner reads it again here, as sign-off does.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_parasitic_annotation

set report $::env(REPORTS_DIR)/6_final_corners.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
    set line [format "SLACK final %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $line
    puts $channel $line
}
close $channel

foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 >> $report
}
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 >> $report
