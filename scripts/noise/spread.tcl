proc fail {message} {
    puts stderr "spread: $message"
    exit 1
}

proc lines {file columns {what endpoint}} {
    if {![file isfile $file] || ![file readable $file]} {
        fail "no table $file"
    }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines 0] ne [join $columns \t]} {
        fail "$file does not begin with the header '$columns'"
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]} {
            fail "$file: cannot read line '$line'"
        }
        lappend rows $fields
    }
    if {![llength $rows]} {
        fail "$file holds no $what"
    }
    return $rows
}

proc add {name scene check endpoint slack file} {
    upvar 1 $name table
    if {$check ni {setup hold}} {
        fail "$file: unknown check '$check'"
    }
    if {[dict exists $table $scene $check $endpoint]} {
        fail "$file: $scene $check endpoint $endpoint appears twice"
    }
    dict set table $scene $check $endpoint $slack
}

# Tool tables are keyed by the tool's scene name (MODE_CORNER). An endpoint that the tool
# could not time is kept as untimed and counts as unmatched.
proc tool_slacks {file slack_column} {
    set table {}
    foreach row [lines $file [list scene check endpoint $slack_column floor_ps]] {
        lassign $row scene check endpoint slack
        if {$slack ne "untimed" && ![string is double -strict $slack]} {
            fail "$file: $scene $check $endpoint has no numeric slack ('$slack')"
        }
        add table $scene $check $endpoint $slack $file
    }
    return $table
}

# A judge folder holds one endpoint table for every scene that its figures time.
proc judge_slacks {folder} {
    set figures $folder/figures.tsv
    set scenes {}
    foreach row [lines $figures {figure mode corner value unit}] {
        lassign $row figure mode corner
        if {$figure eq "setup_wns" && "$mode $corner" ni $scenes} { lappend scenes "$mode $corner" }
    }
    if {![llength $scenes]} {
        fail "$figures times no scene"
    }
    set table {}
    foreach scene $scenes {
        lassign $scene mode corner
        set file $folder/scenes/$mode.$corner.endpoints.tsv
        foreach row [lines $file {check endpoint slack_ps}] {
            lassign $row check endpoint slack
            if {![string is double -strict $slack]} {
                fail "$file: $check $endpoint has no numeric slack ('$slack')"
            }
            add table ${mode}_$corner $check $endpoint $slack $file
        }
        foreach check {setup hold} {
            if {![dict exists $table ${mode}_$corner $check]} {
                fail "$file holds no $check endpoint"
            }
        }
    }
    return $table
}

# Figures of one judge, keyed by figure, mode and corner
proc figures {file} {
    set table {}
    foreach row [lines $file {figure mode corner value unit} figure] {
        lassign $row figure mode corner value unit
        if {![string is double -strict $value]} {
            fail "$file: $figure $mode $corner has no numeric value ('$value')"
        }
        if {[dict exists $table [list $figure $mode $corner]]} {
            fail "$file: $figure $mode $corner appears twice"
        }
        dict set table [list $figure $mode $corner] [list $value $unit]
    }
    return $table
}

# Band of each banded bar: the largest move from the start over the noise runs that worsens the
# figure, or 0 where no run worsens it.
proc bands {start_file noise_files out} {
    set start [figures $start_file]
    set modes {}
    foreach key [dict keys $start] {
        lassign $key figure mode corner
        if {$figure eq "setup_wns" && $corner eq "slow"} { lappend modes $mode }
    }
    if {![llength $modes]} {
        fail "$start_file has no slow setup_wns"
    }
    set runs {}
    foreach file $noise_files {
        if {[dict exists $runs $file]} {
            fail "noise run $file is given twice"
        }
        dict set runs $file [figures $file]
    }

    set rows {}
    foreach mode $modes {
        foreach {figure corner better} {setup_wns slow higher setup_tns slow higher hold_violations fast lower hold_tns fast higher} {
            set key [list $figure $mode $corner]
            if {![dict exists $start $key]} {
                fail "$start_file has no $figure for $mode at $corner"
            }
            lassign [dict get $start $key] before unit
            set band 0.0
            set widest -
            dict for {file table} $runs {
                if {![dict exists $table $key] || [lindex [dict get $table $key] 1] ne $unit} {
                    fail "$file has no $figure for $mode at $corner in $unit"
                }
                set moved [expr {[lindex [dict get $table $key] 0] - $before}]
                if {$better eq "higher"} { set moved [expr {-$moved}] }
                if {$moved > $band} {
                    set band $moved
                    set widest $file
                }
            }
            set band [format [expr {$unit eq "count" ? "%.0f" : "%.4f"}] $band]
            lappend rows [join [list $figure $mode $corner $band $unit] \t]
            puts "spread: band $figure $mode $corner $band $unit ($widest)"
        }
    }
    set stream [open $out.part w]
    puts $stream [join {figure mode corner band unit} \t]
    puts $stream [join $rows \n]
    close $stream
    file rename -force $out.part $out
}

# Compares two slack tables of one scene and check. Returns the endpoint with the largest
# difference (other minus base), the endpoints on one side only and the number matched.
proc difference {base other} {
    set worst {value 0.0 endpoint - matched 0 base_only {} other_only {}}
    dict for {endpoint slack} $base {
        if {$slack eq "untimed" || ![dict exists $other $endpoint] || [dict get $other $endpoint] eq "untimed"} {
            dict lappend worst base_only $endpoint
            continue
        }
        dict incr worst matched
        set moved [expr {[dict get $other $endpoint] - $slack}]
        if {[dict get $worst endpoint] eq "-" || abs($moved) > abs([dict get $worst value])} {
            dict set worst value $moved
            dict set worst endpoint $endpoint
        }
    }
    dict for {endpoint slack} $other {
        if {![dict exists $base $endpoint]} { dict lappend worst other_only $endpoint }
    }
    return $worst
}

# ARGUMENTS
# -noise_judge, -noise_slack and -noise_figures may be given again, and each value may list several runs.
# With -start_figures only the bands are written, from figures tables alone.
set usage "usage: spread.tcl -start_judge FOLDER -start_slack FLOORS -noise_judge FOLDER ... -noise_slack SLACK ...\
           -out TABLE -bands BANDS ?-unmatched_pct PERCENT?, or spread.tcl -start_figures FIGURES\
           -noise_figures FIGURES ... -bands BANDS"
set options [dict create -unmatched_pct 1 -noise_judge {} -noise_slack {} -noise_figures {}]
if {[llength $argv] % 2} {
    fail $usage
}
foreach {option value} $argv {
    switch -- $option {
        -noise_judge - -noise_slack - -noise_figures { dict lappend options $option {*}$value }
        -start_judge - -start_slack - -start_figures - -out - -bands - -unmatched_pct { dict set options $option $value }
        default { fail "unknown option $option; $usage" }
    }
}
if {[dict exists $options -start_figures]} {
    foreach option {-start_judge -start_slack -out} {
        if {[dict exists $options $option]} {
            fail "$option goes with the judge folders, not with -start_figures; $usage"
        }
    }
    foreach option {-noise_figures -bands} {
        if {![dict exists $options $option] || ![llength [dict get $options $option]]} {
            fail "$option is missing; $usage"
        }
    }
    file delete -force [dict get $options -bands]
    bands [dict get $options -start_figures] [dict get $options -noise_figures] [dict get $options -bands]
    puts "spread: see [dict get $options -bands]"
    exit 0
}
foreach option {-start_judge -start_slack -noise_judge -noise_slack -out -bands} {
    if {![dict exists $options $option] || ![llength [dict get $options $option]]} {
        fail "$option is missing; $usage"
    }
}
if {[llength [dict get $options -noise_figures]]} {
    fail "-noise_figures goes with -start_figures; $usage"
}
set limit [dict get $options -unmatched_pct]
if {![string is double -strict $limit] || $limit < 0} {
    fail "-unmatched_pct must be a percentage"
}
if {[llength [dict get $options -noise_judge]] != [llength [dict get $options -noise_slack]]} {
    fail "every noise run needs both its judge folder and its tool slack table"
}

# TABLES
file delete -force [dict get $options -out] [dict get $options -bands]
set tool_start [tool_slacks [dict get $options -start_slack] start_slack_ps]
set judge_start [judge_slacks [dict get $options -start_judge]]
set tool_runs {}
foreach file [dict get $options -noise_slack] {
    dict set tool_runs $file [tool_slacks $file slack_ps]
}
set judge_runs {}
foreach folder [dict get $options -noise_judge] {
    dict set judge_runs $folder [judge_slacks $folder]
}

# SPREADS AND DIFFERENCES
set rows {}
set unmatched {}
set worst {}

proc row {figure check scene value unit endpoint run} {
    if {$unit eq "ps" && ![string is integer -strict $value]} { set value [format %.3f $value] }
    lappend ::rows [join [list $figure $check $scene $value $unit $endpoint $run] \t]
}

# Keeps the largest absolute value of a figure for each check, with where it lies.
proc keep {figure check scene value endpoint run} {
    global worst
    if {![dict exists $worst $figure $check] || abs($value) > abs([lindex [dict get $worst $figure $check] 0])} {
        dict set worst $figure $check [list $value $scene $endpoint $run]
    }
}

proc compared {figure unmatched_figure base_name base others} {
    global unmatched
    set base_scenes [lsort [dict keys $base]]
    dict for {run table} $others {
        if {[lsort [dict keys $table]] ne $base_scenes} {
            fail "$run times the scenes [lsort [dict keys $table]] and $base_name times $base_scenes"
        }
    }
    foreach scene $base_scenes {
        foreach check {setup hold} {
            set scene_worst {0.0 - -}
            dict for {run table} $others {
                if {![dict exists $table $scene $check]} {
                    fail "$run has no $check endpoint in $scene"
                }
                set found [difference [dict get $base $scene $check] [dict get $table $scene $check]]
                set missing [concat [dict get $found base_only] [dict get $found other_only]]
                set example [expr {[llength $missing] ? [lindex $missing 0] : "-"}]
                dict lappend unmatched $unmatched_figure [list $scene $check $run [llength $missing] \
                    [expr {[dict get $found matched] + [llength $missing]}] $example]
                if {abs([dict get $found value]) > abs([lindex $scene_worst 0])} {
                    set scene_worst [list [dict get $found value] [dict get $found endpoint] $run]
                }
            }
            lassign $scene_worst value endpoint run
            row $figure $check $scene $value ps $endpoint $run
            keep $figure $check $scene $value $endpoint $run
        }
    }
}

compared tool_spread tool_unmatched start $tool_start $tool_runs
compared judge_spread judge_unmatched start $judge_start $judge_runs

# The tool times only some of the judge's scenes; each of them must be among the judge's.
foreach scene [dict keys $tool_start] {
    if {![dict exists $judge_start $scene]} {
        fail "the judge times no scene $scene, which the tool times"
    }
}
set judge_scenes {}
dict for {scene checks} $judge_start {
    if {[dict exists $tool_start $scene]} { dict set judge_scenes $scene $checks }
}
compared tool_judge_difference tool_judge_unmatched "the tool's start" $judge_scenes [dict create [dict get $options -start_judge] $tool_start]

# MATCHING
set failures {}
set unmatched_rows {}
dict for {figure entries} $unmatched {
    foreach entry $entries {
        lassign $entry scene check run count total example
        lappend unmatched_rows [join [list $figure $check $scene $count count $example $run] \t]
        if {$count > 0} {
            puts "spread: $figure $scene $check: $count of $total endpoints on one side only, such as $example ($run)"
        }
        if {$count > $total * $limit / 100.0} {
            lappend failures "$figure $scene $check: $count of $total endpoints unmatched, such as $example ($run)"
        }
    }
}
if {[llength $failures]} {
    fail "more than $limit% of the endpoints do not match, so the names disagree:\n  [join $failures "\n  "]"
}

# SETTINGS
# The guard covers the larger of the two spreads, because either timing may be the one that moves.
set settings {}
foreach check {setup hold} {
    foreach figure {tool_spread judge_spread tool_judge_difference} {
        lassign [dict get $worst $figure $check] value scene endpoint run
        row ${figure}_worst $check $scene $value ps $endpoint $run
    }
    lassign [dict get $worst tool_spread $check] tool_spread scene endpoint run
    set noise [expr {int(ceil(abs($tool_spread) - 1e-9))}]
    row ${check}_noise_ps $check $scene $noise ps $endpoint $run
    set judge_spread [lindex [dict get $worst judge_spread $check] 0]
    set offset [lindex [dict get $worst tool_judge_difference $check] 0]
    set guard [expr {int(ceil(max(abs($tool_spread), abs($judge_spread)) + abs($offset) - 1e-9))}]
    row ${check}_guard_ps $check - $guard ps - -
    dict set settings $check [list $noise $guard]
}

set out [dict get $options -out]
bands [dict get $options -start_judge]/figures.tsv \
    [lmap folder [dict get $options -noise_judge] { string cat $folder /figures.tsv }] [dict get $options -bands]
set stream [open $out.part w]
puts $stream [join {figure check scene value unit endpoint run} \t]
puts $stream [join [concat $rows $unmatched_rows] \n]
close $stream
file rename -force $out.part $out

# SUMMARY
puts "spread: [dict size $tool_runs] noise runs, tool scenes [lsort [dict keys $tool_start]],\
      judge scenes [lsort [dict keys $judge_start]]"
foreach check {setup hold} {
    foreach {figure label} {tool_spread "tool spread" judge_spread "judge spread" tool_judge_difference "tool less judge at the start"} {
        lassign [dict get $worst $figure $check] value scene endpoint run
        puts [format "spread: %-5s %-29s %9.3f ps  %s in %s (%s)" $check $label $value $endpoint $scene $run]
    }
}
foreach check {setup hold} {
    lassign [dict get $settings $check] noise guard
    puts "spread: ${check}_noise_ps $noise, lowest ${check}_guard_ps $guard"
}
puts "spread: see $out and [dict get $options -bands]"
