# Swaps the cell of the largest delay on the worst path to the judge's worst
# func setup endpoint at the slow corner to the next slower Vt, and writes
# the database.
#
#   openroad -no_init -exit tests/e2e/slow_path.tcl
#
# with SLOW_DB, SLOW_SPEF, SLOW_ENDPOINTS (a judge's func.slow.endpoints.tsv)
# and SLOW_OUT in the environment.
foreach name {SLOW_DB SLOW_SPEF SLOW_ENDPOINTS SLOW_OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "slow_path: $name is not set"
        exit 2
    }
}

foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*]] {
    read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
read_db $::env(SLOW_DB)
set ::clock_tree_built 1
read_sdc blocks/ci/sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLOW_SPEF)

# WORST ENDPOINT
set stream [open $::env(SLOW_ENDPOINTS)]
set worst ""
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
    lassign [split $line \t] check endpoint slack
    if {$check eq "setup" && ($worst eq "" || $slack < [lindex $worst 1])} { set worst [list $endpoint $slack] }
}
close $stream
if {$worst eq ""} {
    puts stderr "slow_path: $::env(SLOW_ENDPOINTS) holds no setup endpoint"
    exit 1
}
set pin [get_pins [string map {[ \\[ ] \\]} [lindex $worst 0]]]
set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
puts "slow_path: worst path slack [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]]"

# SLOWEST SWAPPABLE CELL
set block [ord::get_db_block]
set best ""
set best_delay 0
set previous ""
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [[$inst getMaster] getName]
        set delay [expr {$arrival - $previous}]
        if {[regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt] && $delay > $best_delay} {
            set slower [expr {$vt eq "SL" ? "L" : "R"}]
            set target [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
            if {$target ne "NULL"} {
                set best [list $inst $target $delay]
                set best_delay $delay
            }
        }
    }
    set previous $arrival
}
if {$best eq ""} {
    puts stderr "slow_path: no cell on the path has a slower Vt"
    exit 1
}
lassign $best inst target delay
puts "slow_path: [$inst getName] [[$inst getMaster] getName] -> [$target getName] (stage delay [format %.1f $delay] ps)"
$inst swapMaster $target
write_db $::env(SLOW_OUT)
