# With several corners report_power needs a scene, which the stock power
# recovery does not give, so its reports are made for the slow corner.
if {[info commands ci_report_power] eq ""} {
    rename report_power ci_report_power
    proc report_power {args} {
        if {"-scene" ni $args} { lappend args -scene [lindex $::env(CORNERS) 0] }
        ci_report_power {*}$args
    }
}
