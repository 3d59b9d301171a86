proc fail {message} {
    puts stderr "judge: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default ne ""} {
        return $default
    }
    fail "$name is not set"
}

proc table {name keys} {
    set value [setting $name]
    if {[catch {dict size $value}] || [lsort [dict keys $value]] ne [lsort $keys]} {
        fail "$name must give exactly these keys: $keys"
    }
    return $value
}

proc readable {file what} {
    if {![file isfile $file] || ![file readable $file]} {
        fail "$what $file does not exist"
    }
}

# INPUTS
set corners {slow typical fast}
set netlist [setting JUDGE_NETLIST]
set top [setting JUDGE_TOP]
set modes [setting JUDGE_MODES]
set liberty [table JUDGE_LIBERTY $corners]
set parasitics [table JUDGE_SPEF $corners]
set out [setting JUDGE_OUT]
set allowed [setting JUDGE_ALLOW_WARNINGS none]

readable $netlist netlist
if {[catch {dict size $modes}] || [dict size $modes] == 0} {
    fail "JUDGE_MODES must pair each mode name with its SDC files"
}
dict for {mode files} $modes {
    if {![regexp {^[A-Za-z0-9_][A-Za-z0-9_.-]*$} $mode] || [llength $files] == 0} {
        fail "mode '$mode' needs a plain name and at least one SDC file"
    }
    foreach file $files { readable $file "SDC of mode $mode" }
}
set main_mode [lindex [dict keys $modes] 0]
foreach corner $corners {
    if {[llength [dict get $liberty $corner]] == 0} {
        fail "no Liberty for the $corner corner"
    }
    foreach file [dict get $liberty $corner] { readable $file "Liberty of the $corner corner" }
    readable [dict get $parasitics $corner] "SPEF of the $corner corner"
}

# FIGURES OF EACH SCENE
set timing_figures {
    setup_wns ps setup_tns ps setup_violations count
    hold_wns ps hold_tns ps hold_violations count
    slew_violations count capacitance_violations count fanout_violations count
}
set leakage_figures {
    leakage_nw nW leakage_slvt_nw nW leakage_lvt_nw nW leakage_rvt_nw nW leakage_other_nw nW
    leakage_opensta_nw nW macro_leakage_nw nW
}
set cell_figures {
    cell_area_um2 um2 cell_count count cells_slvt count cells_lvt count cells_rvt count cells_other count
    macro_area_um2 um2 macro_count count
}

proc expected {mode corner} {
    set rows {}
    dict for {figure unit} $::timing_figures { lappend rows [list $figure $mode $corner $unit] }
    if {$mode eq $::main_mode && $corner eq "typical"} {
        dict for {figure unit} $::leakage_figures { lappend rows [list $figure $mode $corner $unit] }
        dict for {figure unit} $::cell_figures { lappend rows [list $figure - - $unit] }
    }
    return $rows
}

if {[setting JUDGE_SCENE none] eq "none"} {
    # SCENES IN PARALLEL
    # Each mode and corner is timed in its own sta process, because with several corners in one
    # session the latency of a generated clock mixes the corners.
    set jobs [setting JUDGE_JOBS 2]
    set timeout_min [setting JUDGE_TIMEOUT_MIN 60]
    if {![string is integer -strict $jobs] || $jobs < 1} {
        fail "JUDGE_JOBS must be a positive whole number"
    }
    file mkdir $out/scenes
    file delete -force $out/figures.tsv $out/histogram.tsv $out/electrical.tsv
    foreach stale [glob -nocomplain $out/scenes/*] { file delete -force $stale }

    set waiting {}
    dict for {mode files} $modes {
        foreach corner $corners { lappend waiting [list $mode $corner] }
    }
    set running {}
    set failed {}

    proc finished {channel scene} {
        global running failed
        puts -nonewline [dict get $running $channel log] [read $channel]
        if {![eof $channel]} return
        close [dict get $running $channel log]
        after cancel [dict get $running $channel timer]
        fconfigure $channel -blocking 1
        if {[catch {close $channel}]} {
            set log $::out/scenes/[join $scene .].log
            set reason "exited with an error"
            set stream [open $log]
            foreach line [split [read $stream] \n] {
                if {[regexp {^(judge:|Error)} $line]} { set reason $line }
            }
            close $stream
            lappend failed "[join $scene /]: $reason (see $log)"
        }
        dict unset running $channel
        set ::event done
    }

    proc overdue {channel scene} {
        global failed
        foreach process [pid $channel] { catch {exec kill $process} }
        lappend failed "[join $scene /]: no result after $::timeout_min minutes"
    }

    # Once a scene has failed, no more are started: the judgement has failed already.
    while {([llength $waiting] && ![llength $failed]) || [dict size $running]} {
        while {[llength $waiting] && ![llength $failed] && [dict size $running] < $jobs} {
            set waiting [lassign $waiting scene]
            set ::env(JUDGE_SCENE) [join $scene /]
            set command [list [info nameofexecutable] -no_init -no_splash -exit [info script]]
            set channel [open "|$command 2>@1" r]
            fconfigure $channel -blocking 0
            fileevent $channel readable [list finished $channel $scene]
            dict set running $channel log [open $out/scenes/[join $scene .].log w]
            dict set running $channel timer [after [expr {$timeout_min * 60000}] [list overdue $channel $scene]]
            unset ::env(JUDGE_SCENE)
        }
        vwait ::event
    }
    if {[llength $failed]} {
        fail "scenes failed:\n  [join [lsort $failed] "\n  "]"
    }

    # Bins of 25 ps on multiples of 25 from the one that holds the worst slack up to 1000 ps,
    # then one open bin, so that two tables of one design line up bin for bin.
    proc bins {mode corner check values} {
        set low [expr {25 * int(floor([lindex $values 0] / 25.0))}]
        set rows {}
        set index 0
        while {$low < 1000} {
            set count 0
            while {$index < [llength $values] && [lindex $values $index] < $low + 25} {
                incr index
                incr count
            }
            lappend rows [join [list $mode $corner $check $low [expr {$low + 25}] $count] \t]
            incr low 25
        }
        lappend rows [join [list $mode $corner $check $low inf [expr {[llength $values] - $index}]] \t]
        return $rows
    }

    # GATHER
    set rows {}
    set design_rows {}
    set histogram {}
    set electrical {}
    dict for {mode files} $modes {
        foreach corner $corners {
            set file $out/scenes/$mode.$corner.tsv
            readable $file "figures of scene $mode/$corner"
            set stream [open $file]
            set lines [split [string trimright [read $stream] \n] \n]
            close $stream
            if {[lindex $lines end] ne "end"} {
                fail "$file is cut off"
            }
            set found {}
            foreach line [lrange $lines 0 end-1] {
                set fields [split $line \t]
                if {[llength $fields] != 5} {
                    fail "$file: cannot read line '$line'"
                }
                lassign $fields figure row_mode row_corner value unit
                if {![string is double -strict $value] || ($unit eq "count" && ![string is integer -strict $value])} {
                    fail "$file: $figure has no numeric value ('$value')"
                }
                set key [list $figure $row_mode $row_corner $unit]
                if {[dict exists $found $key]} {
                    fail "$file: $figure appears twice"
                }
                dict set found $key $value
            }
            set missing {}
            foreach key [expected $mode $corner] {
                if {![dict exists $found $key]} { lappend missing [join $key /] }
            }
            if {[llength $missing]} {
                fail "$file lacks [join $missing {, }]"
            }
            if {[dict size $found] != [llength [expected $mode $corner]]} {
                fail "$file holds figures that the judge does not define"
            }
            foreach key [expected $mode $corner] {
                lassign $key figure row_mode row_corner unit
                set row [join [list $figure $row_mode $row_corner [dict get $found $key] $unit] \t]
                if {[dict exists $timing_figures $figure]} { lappend rows $row } else { lappend design_rows $row }
            }

            set file $out/scenes/$mode.$corner.endpoints.tsv
            readable $file "endpoint slacks of scene $mode/$corner"
            set stream [open $file]
            set lines [split [string trimright [read $stream] \n] \n]
            close $stream
            if {[lindex $lines 0] ne [join {check endpoint slack_ps} \t]} {
                fail "$file does not begin with the header 'check endpoint slack_ps'"
            }
            set slacks {setup {} hold {}}
            foreach line [lrange $lines 1 end] {
                set fields [split $line \t]
                lassign $fields check endpoint slack
                if {[llength $fields] != 3 || $check ni {setup hold} || ![string is double -strict $slack]} {
                    fail "$file: cannot read line '$line'"
                }
                if {[dict exists $slacks $check $endpoint]} {
                    fail "$file: $check endpoint $endpoint appears twice"
                }
                dict set slacks $check $endpoint $slack
            }
            foreach check {setup hold} {
                set values [lsort -real [dict values [dict get $slacks $check]]]
                if {![llength $values]} {
                    fail "$file holds no $check endpoint"
                }
                set wns [dict get $found [list ${check}_wns $mode $corner ps]]
                if {abs([lindex $values 0] - $wns) > 0.001} {
                    fail "$file: the worst $check endpoint has [lindex $values 0] ps and the scene's WNS is $wns ps"
                }
                lappend histogram {*}[bins $mode $corner $check $values]
            }

            # Each kind's pins must add up to the scene's own count.
            set file $out/scenes/$mode.$corner.electrical.tsv
            readable $file "violating pins of scene $mode/$corner"
            set stream [open $file]
            set lines [split [string trimright [read $stream] \n] \n]
            close $stream
            if {[lindex $lines 0] ne [join {kind pin} \t]} {
                fail "$file does not begin with the header 'kind pin'"
            }
            set pins {slew {} capacitance {} fanout {}}
            foreach line [lrange $lines 1 end] {
                set fields [split $line \t]
                lassign $fields kind pin
                if {[llength $fields] != 2 || ![dict exists $pins $kind] || $pin eq ""} {
                    fail "$file: cannot read line '$line'"
                }
                dict lappend pins $kind $pin
            }
            dict for {kind names} $pins {
                set count [dict get $found [list ${kind}_violations $mode $corner count]]
                if {[llength $names] != $count} {
                    fail "$file lists [llength $names] $kind pins and the scene counts $count violations"
                }
                foreach pin $names { lappend electrical [join [list $kind $mode $corner $pin] \t] }
            }
        }
    }
    set stream [open $out/histogram.tsv.part w]
    puts $stream [join {mode corner check low_ps high_ps endpoints} \t]
    puts $stream [join $histogram \n]
    close $stream
    file rename -force $out/histogram.tsv.part $out/histogram.tsv

    set stream [open $out/electrical.tsv.part w]
    puts $stream [join {kind mode corner pin} \t]
    if {[llength $electrical]} { puts $stream [join $electrical \n] }
    close $stream
    file rename -force $out/electrical.tsv.part $out/electrical.tsv

    set stream [open $out/figures.tsv.part w]
    puts $stream [join {figure mode corner value unit} \t]
    puts $stream [join [concat $rows $design_rows] \n]
    close $stream
    file rename -force $out/figures.tsv.part $out/figures.tsv
    puts "judge: [expr {[llength $rows] + [llength $design_rows]}] figures in $out/figures.tsv,\
          [llength $electrical] violating pins in $out/electrical.tsv"
    exit 0
}

# ONE SCENE
lassign [split $::env(JUDGE_SCENE) /] mode corner
if {![dict exists $modes $mode] || $corner ni $corners} {
    fail "JUDGE_SCENE $::env(JUDGE_SCENE) names no mode and corner of this run"
}
set ::sta_continue_on_error 0
set scene_file $out/scenes/$mode.$corner.tsv
set figures {}

proc emit {figure value {row_mode ""} {row_corner ""}} {
    if {$row_mode eq ""} {
        set row_mode $::mode
        set row_corner $::corner
    }
    foreach table [list $::timing_figures $::leakage_figures $::cell_figures] {
        if {[dict exists $table $figure]} { set unit [dict get $table $figure] }
    }
    if {$unit eq "count"} {
        set value [expr {int($value)}]
    } else {
        set value [format %.4f $value]
    }
    lappend ::figures [join [list $figure $row_mode $row_corner $value $unit] \t]
}

# Runs a loading step with the timer's messages captured. A warning that is not allowed by
# number stops the judge: a SPEF pin or an SDC object that is not found would otherwise be skipped.
proc guarded {step script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        fail "$step: $result"
    }
    foreach line [split $text \n] {
        if {[regexp {^Warning:? ?(\d*)} $line -> number] && $number ni $::allowed} {
            fail "$step: $line"
        }
        if {[regexp {^Error} $line]} {
            fail "$step: $line"
        }
    }
}

proc read_parasitics {file} {
    set stream [open $file]
    set divider ""
    for {set count 0} {$count < 100 && [gets $stream line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider eq ""} {
        fail "$file has no *DIVIDER line in its header"
    }
    # A flat layout may hold a slash inside a name; sign-off then writes the SPEF with another divider.
    sta::set_path_divider $divider
    guarded "read_spef $file" { read_spef $file }
    sta::set_path_divider /
}

# LOAD
suppress_msg 1212
set mended [setting JUDGE_MENDED_LIBERTY none]
foreach file [dict get $liberty $corner] {
    # Sign-off times ASAP7 clock gates with a mended copy of the Liberty, kept under its own folder.
    if {$mended ne "none" && [file isfile $mended[file normalize $file]]} {
        puts "judge: $file is read from sign-off's mended copy"
        set file $mended[file normalize $file]
    }
    guarded "read_liberty $file" { read_liberty $file }
}
guarded "read_verilog $netlist" { read_verilog $netlist }
guarded "link_design $top" { link_design -no_black_boxes $top }
read_parasitics [dict get $parasitics $corner]

# CONSTRAINTS
set ::clock_tree_built 1
# A latency on a pin is a target for the tree builder. Sign-off drops it, and so does the judge,
# because it would make the clock ideal from that pin on.
rename ::sta::set_clock_latency_cmd ::sta::judge_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { ::sta::judge_clock_latency_cmd $clock $pin {*}$args }
}
set macro_masters {}
foreach instance [sta::network_leaf_instances] {
    set master [[$instance liberty_cell] name]
    if {![regexp {_ASAP7_75t_[A-Z]+$} $master] && $master ni $macro_masters} { lappend macro_masters $master }
}
# Sign-off's port-budget helper leaves macros out of the mean clock arrival, but finds them through
# OpenDB alone. In sta it would count them, so it is handed the macros of the netlist.
proc macros_for_helper {args} {
    if {[info procs ::clock_arrival::macros] ne ""} {
        proc ::clock_arrival::macros {} { return $::macro_masters }
    }
}
trace add execution source leave macros_for_helper
foreach file [dict get $modes $mode] {
    guarded "read_sdc $file" { read_sdc $file }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SDC may have asked for arrivals, after which a later set_load would not reach the nets' reduced models.
read_parasitics [dict get $parasitics $corner]

# ANNOTATION
set drivers {}
set boundary {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} { lappend boundary [$pins next] }
$pins finish
foreach pin [concat [get_pins -hierarchical *] $boundary] {
    if {![$pin is_driver]} continue
    set loaded 0
    set net [$pin net]
    if {$net ne "NULL"} {
        set others [$net connected_pin_iterator]
        while {[$others has_next]} {
            set other [$others next]
            if {$other ne $pin && [$other is_load]} { set loaded 1 }
        }
        $others finish
    }
    dict set drivers [string map {\\ {}} [get_full_name $pin]] $loaded
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report
set section ""
set missing {}
set partial {}
set unloaded 0
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {$section eq "partial" && [llength $partial] && [regexp {^  \S} $line]} {
        # The loads that a partially annotated driver's network lacks
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
        set name [string map {\\ {}} $name]
        if {![dict exists $drivers $name]} {
            fail "report_parasitic_annotation names $name, which is no driver of the netlist"
        }
        if {$section eq "partial"} {
            lappend partial $name
        } elseif {[dict get $drivers $name]} {
            lappend missing $name
        } else {
            incr unloaded
        }
    } else {
        fail "cannot read report_parasitic_annotation line '$line'"
    }
}
if {$section ne "partial"} {
    fail "report_parasitic_annotation gave no partial-annotation count"
}
puts "judge: $unloaded unannotated drivers have no load and are left out"
if {[llength $missing] || [llength $partial]} {
    set listed [lrange [concat $missing $partial] 0 9]
    fail "[llength $missing] drivers are unannotated and [llength $partial] partially annotated\
          by [dict get $parasitics $corner], such as [join $listed {, }]"
}

# SLACK
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
        fail "no $check path is timed in $mode at $corner"
    }
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    if {($count > 0) != ($total < 0) || ($count > 0) != ($worst < 0)} {
        fail "$check figures disagree: worst $worst s, total $total s, $count endpoints"
    }
    emit ${check}_wns [expr {$worst * 1e12}]
    emit ${check}_tns [expr {$total * 1e12}]
    emit ${check}_violations $count
}

# ENDPOINTS
# The worst path to each endpoint, from the graph's own endpoint set. An endpoint with no
# constrained path has no worst slack path and is left out.
set endpoint_rows {}
foreach {check side} {setup max hold min} {
    set slacks {}
    set pins {}
    foreach pin [sta::endpoints] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[dict exists $pins $name]} {
            fail "two endpoints are both named $name once the escapes are dropped"
        }
        dict set pins $name $pin
        foreach vertex [$pin vertices] {
            if {$vertex eq "NULL"} continue
            set path [sta::vertex_worst_slack_path $vertex $side]
            if {$path eq "NULL"} continue
            set slack [$path slack]
            if {abs($slack) > 1e20} continue
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        }
    }
    if {[dict size $slacks] == 0} {
        fail "no $check endpoint is timed in $mode at $corner"
    }

    # The list must give the scene's own figures, or an endpoint was lost on the way.
    set worst ""
    set total 0.0
    set count 0
    dict for {name slack} $slacks {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    set figure_worst [sta::worst_slack_cmd $side]
    set figure_total [sta::total_negative_slack_cmd $side]
    set figure_count [sta::endpoint_violation_count $side]
    if {abs($worst - $figure_worst) > 1e-16 || abs($total - $figure_total) > 1e-16 * ($count + 1)
        || $count != $figure_count} {
        fail "the $check endpoints give WNS [expr {$worst * 1e12}] ps, TNS [expr {$total * 1e12}] ps and\
              $count violations, the timer [expr {$figure_worst * 1e12}] ps, [expr {$figure_total * 1e12}] ps\
              and $figure_count"
    }
    foreach name [lsort [dict keys $slacks]] {
        lappend endpoint_rows [join [list $check $name [format %.4f [expr {[dict get $slacks $name] * 1e12}]]] \t]
    }
}
set stream [open $out/scenes/$mode.$corner.endpoints.tsv.part w]
puts $stream [join {check endpoint slack_ps} \t]
puts $stream [join $endpoint_rows \n]
close $stream
file rename -force $out/scenes/$mode.$corner.endpoints.tsv.part $out/scenes/$mode.$corner.endpoints.tsv

# ELECTRICAL LIMITS
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 100000000
set report [sta::redirect_string_end]
set violations [dict create slew {} capacitance {} fanout {}]
set named {}
set section ""
foreach line [split $report \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} continue
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {$section ne "" && [regexp {^Pin\s+Limit\s+\w+\s+Slack$} $line]} continue
    if {$section ne "" && [regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+\s+)?\((VIOLATED|MET)\)$} $line -> pin slack verdict]} {
        if {$verdict eq "VIOLATED"} {
            set pin [string map {\\ {}} $pin]
            if {[dict exists $named $section $pin]} {
                fail "the $section report names $pin twice once the escapes are dropped"
            }
            dict set named $section $pin 1
            dict lappend violations $section $pin
        }
        continue
    }
    fail "cannot read report_check_types line '$line'"
}
foreach {kind command} {slew max_slew_violation_count capacitance max_capacitance_violation_count} {
    if {[sta::$command] != [llength [dict get $violations $kind]]} {
        fail "the $kind report lists [llength [dict get $violations $kind]] violations and the timer counts [sta::$command]"
    }
}
set electrical_rows {}
dict for {kind pins} $violations {
    emit ${kind}_violations [llength $pins]
    foreach pin [lsort $pins] { lappend electrical_rows [join [list $kind $pin] \t] }
}
set stream [open $out/scenes/$mode.$corner.electrical.tsv.part w]
puts $stream [join {kind pin} \t]
if {[llength $electrical_rows]} { puts $stream [join $electrical_rows \n] }
close $stream
file rename -force $out/scenes/$mode.$corner.electrical.tsv.part $out/scenes/$mode.$corner.electrical.tsv

# Leakage of each cell of one Liberty file in nW: the values of its leakage_power groups
# that carry no when condition, one for each power or ground pin. A cell with no such
# group has an empty list.
proc liberty_leakage {file} {
    if {[string match *.gz $file]} {
        if {[catch {exec zcat $file} text]} {
            fail "cannot read Liberty $file: $text"
        }
    } elseif {[catch {open $file} stream]} {
        fail "cannot read Liberty $file: $stream"
    } else {
        set text [read $stream]
        close $stream
    }
    regsub -all {/\*.*?\*/} $text {} text

    set scale ""
    set depth 0
    set cell ""
    set cell_depth 0
    set group_depth 0
    set cells {}
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*library\s*\(} $line]} {
            set scale ""
        } elseif {[regexp {^\s*leakage_power_unit\s*:} $line]} {
            if {![regexp {^\s*leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([munpf]?)W\s*"?\s*;} $line -> size prefix]
                || ![string is double -strict $size]} {
                fail "$file:$number: cannot read '[string trim $line]'"
            }
            set scale [expr {$size * [dict get {m 1e6 u 1e3 n 1.0 p 1e-3 f 1e-6 {} 1e9} $prefix]}]
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{} $line -> name]} {
            if {$cell ne ""} {
                fail "$file:$number: cell $name opens inside cell $cell"
            }
            if {[dict exists $cells $name]} {
                fail "$file:$number: cell $name is defined twice"
            }
            set cell $name
            set cell_depth [expr {$depth + 1}]
            dict set cells $name {}
        } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
            if {$cell eq "" || $depth != $cell_depth || ![regexp {^\s*leakage_power\s*\(\s*\)\s*\{} $line]} {
                fail "$file:$number: cannot read a leakage_power group here"
            }
            set group_depth [expr {$depth + 1}]
            set when 0
            set value ""
        } elseif {$group_depth && $depth == $group_depth} {
            if {[regexp {^\s*when\s*:} $line]} {
                set when 1
            } elseif {[regexp {^\s*value\s*:\s*"?([^";\s]*)"?\s*;} $line -> value] && ![string is double -strict $value]} {
                fail "$file:$number: leakage of $cell is '$value'"
            }
        }

        # Depth of groups; quoted text holds no brace that counts.
        if {[string first "\{" $line] < 0 && [string first "\}" $line] < 0} continue
        regsub -all {"[^"]*"} $line {} bare
        incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
        if {$depth < 0} {
            fail "$file:$number: a group closes that was not opened"
        }
        if {$group_depth && $depth < $group_depth} {
            if {$value eq ""} {
                fail "$file:$number: a leakage_power group of $cell has no value"
            }
            if {!$when} {
                if {$scale eq ""} {
                    fail "$file gives no leakage_power_unit before cell $cell"
                }
                dict lappend cells $cell [expr {$value * $scale}]
            }
            set group_depth 0
        }
        if {$cell ne "" && $depth < $cell_depth} { set cell "" }
    }
    if {$depth != 0 || ![dict size $cells]} {
        fail "$file is cut off or holds no cell"
    }
    return $cells
}

# LEAKAGE AND AREA
if {$mode eq $main_mode && $corner eq "typical"} {
    # The judged leakage is Liberty's state-independent figure. OpenSTA evaluates ASAP7's
    # conditions, which name the output pin, as if it were free of the inputs, and reads about
    # half of it, so its report_power figure is only listed.
    set library {}
    foreach file [dict get $liberty typical] {
        dict for {name groups} [liberty_leakage $file] {
            if {[dict exists $library $name]} {
                fail "cell $name is in both [lindex [dict get $library $name] 0] and $file"
            }
            dict set library $name [list $file $groups]
        }
    }

    set leakage [dict create slvt 0.0 lvt 0.0 rvt 0.0 other 0.0]
    set opensta [dict create cell 0.0 macro 0.0]
    set area [dict create cell 0.0 macro 0.0]
    set cells [dict create slvt 0 lvt 0 rvt 0 other 0 macro 0]
    foreach instance [sta::network_leaf_instances] {
        set master [$instance liberty_cell]
        if {$master eq "NULL"} {
            fail "[get_full_name $instance] has no Liberty cell"
        }
        # ASAP7 standard cells end in their flavour (_SL, _L, _R, _SRAM); anything else counts as a macro.
        set name [$master name]
        set power [expr {[lindex [sta::instance_power $instance [sta::cmd_scene]] 2] * 1e9}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix]} {
            set class other
            if {$suffix in {SL L R}} { set class [dict get {SL slvt L lvt R rvt} $suffix] }
            dict set area cell [expr {[dict get $area cell] + [get_property $master area]}]
            if {![dict exists $library $name]} {
                fail "$name ([get_full_name $instance]) is in no typical Liberty file"
            }
            lassign [dict get $library $name] file groups
            if {![llength $groups]} {
                fail "$name has no leakage_power group without a when condition in $file"
            }
            dict set leakage $class [expr {[dict get $leakage $class] + [tcl::mathop::+ {*}$groups]}]
            dict set opensta cell [expr {[dict get $opensta cell] + $power}]
        } else {
            set class macro
            dict set area macro [expr {[dict get $area macro] + [get_property $master area]}]
            dict set opensta macro [expr {[dict get $opensta macro] + $power}]
        }
        dict incr cells $class
    }
    emit leakage_nw [expr {[dict get $leakage slvt] + [dict get $leakage lvt] + [dict get $leakage rvt] + [dict get $leakage other]}]
    foreach class {slvt lvt rvt other} {
        emit leakage_${class}_nw [dict get $leakage $class]
    }
    emit leakage_opensta_nw [dict get $opensta cell]
    emit macro_leakage_nw [dict get $opensta macro]
    emit cell_area_um2 [dict get $area cell] - -
    emit cell_count [expr {[dict get $cells slvt] + [dict get $cells lvt] + [dict get $cells rvt] + [dict get $cells other]}] - -
    foreach class {slvt lvt rvt other} {
        emit cells_$class [dict get $cells $class] - -
    }
    emit macro_area_um2 [dict get $area macro] - -
    emit macro_count [dict get $cells macro] - -
}

set stream [open $scene_file w]
puts $stream [join $figures \n]
puts $stream end
close $stream
exit 0
