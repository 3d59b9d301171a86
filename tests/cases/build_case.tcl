set case $env(CASE)
set platform $env(FLOW_HOME)/platforms/asap7
set sources tests/cases
set out build/cases/$case
set threads [expr {[info exists env(CASE_THREADS)] ? $env(CASE_THREADS) : 2}]

# CASES
# die and macro places in um; pipe_reroute has another die, macro place and pin
# layers, so that its wires differ from pipe's while its netlist is the same
set cases {
  pipe {
    netlist pipe.v top pipe die {0 0 16.2 16.2}
    macros {ram0 {2.16 4.32}} pins {M4 M5}
    modes {func pipe_func.sdc debug pipe_debug.sdc}
    dont_touch_db {dt_buf} dont_touch_cfg {cfg_dt_*}
  }
  pipe_reroute {
    netlist pipe.v top pipe die {0 0 24.3 16.2}
    macros {ram0 {16.2 2.88}} pins {M6 M7}
    modes {func pipe_func.sdc debug pipe_debug.sdc}
    dont_touch_db {dt_buf} dont_touch_cfg {cfg_dt_*}
  }
  floor {
    netlist floor.v top floor die {0 0 8.1 8.1}
    macros {} pins {M4 M5}
    modes {func floor.sdc}
    dont_touch_db {} dont_touch_cfg {}
  }
  branch {
    netlist branch.v top branch die {0 0 10.8 10.8}
    macros {} pins {M4 M5}
    modes {func branch.sdc}
    dont_touch_db {} dont_touch_cfg {}
  }
  victim {
    netlist victim.v top victim die {0 0 16.2 16.2}
    macros {} pins {M4 M5}
    modes {func victim.sdc}
    dont_touch_db {} dont_touch_cfg {}
    places {
      r_v0 {6.588 8.1} u_v0 {7.02 8.37} vb0 {7.668 8.1} vb1 {8.208 7.56} r_v1 {8.208 8.1}
      v_inv {9.288 8.1} r_v2 {9.612 8.1}
      r_e0 {7.29 2.16} u_e0 {8.37 2.16} e_drv {8.586 2.16}
      f_drv {8.586 13.23} r_e1 {8.802 13.23} r_f1 {9.882 13.23}
      r_w0 {11.016 2.16} wb0 {12.096 2.16} wb1 {12.366 2.16} wb2 {12.636 2.16} wb3 {12.906 2.16}
      r_w1 {13.176 2.16} u_w0 {13.176 2.43}
    }
    blockages {{M2 M3} {8.55 5.7 9.12 10.26}}
  }
}
if {![dict exists $cases $case]} {
  puts "unknown case $case (known: [dict keys $cases])"
  exit 1
}
set spec [dict get $cases $case]

# UP TO DATE CHECK
set inputs [list $sources/build_case.tcl $sources/[dict get $spec netlist]]
foreach {mode sdc} [dict get $spec modes] {
  lappend inputs $sources/$sdc
}
foreach line [split [exec sha256sum {*}$inputs] \n] {
  append digest_text $line\n
}
append digest_text "case $case\n[ord::openroad_version]\n"
set digest [lindex [exec sha256sum << $digest_text] 0]
if {[file exists $out/inputs.sha256] && [file exists $out/anahuac.cfg]} {
  set fh [open $out/inputs.sha256]
  set old [string trim [read $fh]]
  close $fh
  if {$old eq $digest} {
    puts "case $case is up to date"
    exit 0
  }
}
file delete -force $out
file mkdir $out

# LIBERTY
# Run-time copies of the kit's Liberty that keep only the cell families the cases
# use, because reading the whole kit takes about 30 s in every process.
set keep {^(BUFx[0-9]+f?|INVx[0-9]+|INVxp[0-9]+|HB[0-9]xp67|DFFHQNx[0-9]|ICGx[0-9]+|NAND2x[0-9p]+|NAND2xp[0-9]+|AND2x[0-9]+|OR2x[0-9]+|XOR2x[0-9]+|XOR2xp5|TIEHIx1|TIELOx1)_ASAP7_75t_(R|L|SL)$}
set families {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set liberty {}
foreach {corner code} {slow SS typical TT fast FF} {
  file mkdir $out/lib/$corner
  set files {}
  foreach family $families {
    foreach vt {LVT RVT SLVT} {
      set name asap7sc7p5t_[format $family $vt $code]
      set source $platform/lib/NLDM/$name
      set target $out/lib/$corner/[regsub {\.gz$} $name {}]
      set in [open "|gzip -dcf $source"]
      set text [read $in]
      close $in
      set kept {}
      set depth 0
      set skipping 0
      foreach line [split $text \n] {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
          set skipping [expr {![regexp $keep $cell]}]
        }
        if {!$skipping} {
          lappend kept $line
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 1} {
          set skipping 0
        }
      }
      set fh [open $target w]
      puts -nonewline $fh [join $kept \n]
      close $fh
      lappend files $target
    }
  }
  if {[dict get $spec macros] ne {}} {
    lappend files $platform/lib/NLDM/fakeram7_64x21.lib
  }
  dict set liberty $corner $files
}

# FLOORPLAN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[dict get $spec macros] ne {}} {
  read_lef $platform/lef/fakeram7_64x21.lef
}
read_verilog $sources/[dict get $spec netlist]
link_design [dict get $spec top]

lassign [dict get $spec die] x0 y0 x1 y1
initialize_floorplan -die_area [list $x0 $y0 $x1 $y1] \
  -core_area [list [expr {$x0 + 1.08}] [expr {$y0 + 1.08}] [expr {$x1 - 1.08}] [expr {$y1 - 1.08}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
foreach {name place} [dict get $spec macros] {
  set inst [$block findInst $name]
  set units [$block getDbUnitsPerMicron]
  $inst setOrigin [expr {round([lindex $place 0] * $units)}] [expr {round([lindex $place 1] * $units)}]
  $inst setPlacementStatus FIRM
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

lassign [dict get $spec pins] horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical

# POWER
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}
pdngen

# PLACEMENT
# A case that lists places has every cell placed by hand, so that its wires
# keep set distances from each other. Legalization then only snaps the cells
# to their rows.
set_thread_count $threads
if {[dict exists $spec places]} {
  set units [$block getDbUnitsPerMicron]
  foreach {name place} [dict get $spec places] {
    set inst [$block findInst $name]
    $inst setLocation [expr {round([lindex $place 0] * $units)}] [expr {round([lindex $place 1] * $units)}]
    $inst setPlacementStatus PLACED
  }
} else {
  global_placement -density 0.6
}
detailed_placement
check_placement

# ROUTING
# A case's blockages steer the first route only and are gone from the start
# database, so that the tool's own routes may cross them.
set_global_routing_layer_adjustment M2-M7 0.25
set blockages {}
if {[dict exists $spec blockages]} {
  set units [$block getDbUnitsPerMicron]
  foreach {layers box} [dict get $spec blockages] {
    lassign $box x0 y0 x1 y1
    foreach layer $layers {
      lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
    }
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -output_drc $out/route_drc.rpt -verbose 0
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set markers [drt::detailed_route_num_drvs]
puts "router markers $markers"
if {$markers != 0} {
  puts "case $case routes with $markers markers"
  exit 1
}

set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement

foreach name [dict get $spec dont_touch_db] {
  [$block findInst $name] setDoNotTouch 1
}

# OUTPUTS
# The netlist leaves out cells without signal pins, as the stock flow writes it.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_db $out/start.odb
write_verilog -remove_cells $physical $out/start.v
write_def $out/start.def

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/slow.spef
file copy -force $out/slow.spef $out/typical.spef
file copy -force $out/slow.spef $out/fast.spef

# CONFIGURATION
set modes {}
foreach {mode sdc} [dict get $spec modes] {
  lappend modes $mode $sources/$sdc
}
set fh [open $out/anahuac.cfg w]
puts $fh "set database $out/start.odb"
puts $fh "set netlist $out/start.v"
puts $fh "set modes [list $modes]"
puts $fh "set liberty [list $liberty]"
puts $fh "set spef [list [list slow $out/slow.spef typical $out/typical.spef fast $out/fast.spef]]"
puts $fh {set rcx_rules $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules}
puts $fh {set vt_pattern {^(.+)_ASAP7_75t_(SL|L|R)$}}
puts $fh {set vt_order {SL L R}}
puts $fh {set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}}
puts $fh "set dont_touch [list [dict get $spec dont_touch_cfg]]"
puts $fh "set fill_cells [list $fill_cells]"
puts $fh {set tap_cells {TAPCELL_ASAP7_75t_R}}
puts $fh {set min_routing_layer M2}
puts $fh {set max_routing_layer M7}
puts $fh {set min_clock_routing_layer M4}
puts $fh {set global_route_adjustment 0.25}
puts $fh {set setup_guard_ps 10}
puts $fh {set hold_guard_ps 5}
puts $fh {set reroute_reserve_ps 5}
puts $fh {set setup_noise_ps 4}
puts $fh {set hold_noise_ps 3}
puts $fh {set memory_guard_ps 10}
puts $fh {set spef_match_pct 5}
puts $fh {set max_reroute_rounds 2}
puts $fh {set max_backout_passes 2}
puts $fh {set runtime_limit_min 30}
puts $fh {set round_budget_min 10}
puts $fh {set stage_timeout_min 5}
puts $fh {set threads 2}
close $fh

set fh [open $out/inputs.sha256 w]
puts $fh $digest
close $fh
puts "case $case built"
