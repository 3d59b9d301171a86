#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe

# A dry run takes the snapshot and prices every candidate without applying any.
anahuac dry recover -config build/cases/pipe/anahuac.cfg -dry_run -out "$WORK/dry"
[ "$RC" = 0 ] || fail "the dry run exits $RC ($WORK/dry.out)"

cat >"$WORK/leakage.tcl" <<TCL
set cfg [check::config build/cases/pipe/anahuac.cfg]

# LIBERTY LEAKAGE
# Each master's leakage_power groups without a when attribute in the typical
# Liberty, in nW by its library's leakage_power_unit; one group per power pin is added.
set scale {m 1e6 u 1e3 n 1.0 p 1e-3 f 1e-6}
set leakage {}
foreach file [dict get \$cfg liberty typical] {
  set in [open "|gzip -dcf \$file"]
  set text [read \$in]
  close \$in
  if {![regexp {leakage_power_unit\s*:\s*"?\s*([0-9.eE+-]+)\s*([munpf]?)W\s*"?\s*;} \$text -> number prefix]} {
    check::expect {![string match *asap7sc7p5t* \$file]} "\$file gives no leakage_power_unit"
    continue
  }
  set unit [expr {\$prefix eq "" ? \$number * 1e9 : \$number * [dict get \$scale \$prefix]}]
  set depth 0
  set cell ""
  set group 0
  foreach line [split \$text \n] {
    if {\$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} \$line -> cell]} {
      check::expect {![dict exists \$leakage \$cell]} "\$cell is in two typical libraries"
      dict set leakage \$cell {}
    }
    if {\$depth == 2 && \$cell ne "" && [regexp {^\s*leakage_power\s*\(\s*\)\s*\{} \$line]} {
      set group 1
      set value ""
      set when 0
    }
    if {\$group && \$depth >= 3} {
      regexp {^\s*value\s*:\s*"?([0-9.eE+-]+)"?\s*;} \$line -> value
      if {[regexp {^\s*when\s*:} \$line]} {
        set when 1
      }
    }
    incr depth [expr {[regexp -all {\{} \$line] - [regexp -all {\}} \$line]}]
    if {\$group && \$depth == 2} {
      set group 0
      check::expect {\$value ne ""} "a leakage_power group of \$cell in \$file has no value"
      if {!\$when} {
        dict lappend leakage \$cell [expr {\$value * \$unit}]
      }
    }
    if {\$depth == 1} {
      set cell ""
    }
  }
}
proc leakage_of {master} {
  check::expect {[dict exists \$::leakage \$master]} "\$master is in no typical Liberty"
  set groups [dict get \$::leakage \$master]
  check::expect {\$groups ne {}} "\$master has no leakage_power group without when"
  return [tcl::mathop::+ {*}\$groups]
}

# START FIGURES
# Every standard cell of the start's netlist; the macro has no kit suffix.
set sums {leakage_nw 0.0 leakage_slvt_nw 0.0 leakage_lvt_nw 0.0 leakage_rvt_nw 0.0 leakage_other_nw 0.0}
set flavours {SL leakage_slvt_nw L leakage_lvt_nw R leakage_rvt_nw}
set cells 0
set text [check::read_file [dict get \$cfg netlist]]
foreach {- master instance} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\\\S+|[A-Za-z_][A-Za-z0-9_\$]*)\s*\(} \$text] {
  if {\$master in {module input output inout wire} || ![regexp {_ASAP7_75t_([A-Z]+)\$} \$master -> flavour]} {
    continue
  }
  if {\$master in [concat [dict get \$cfg fill_cells] [dict get \$cfg tap_cells]]} {
    continue
  }
  set value [leakage_of \$master]
  set figure [expr {[dict exists \$flavours \$flavour] ? [dict get \$flavours \$flavour] : "leakage_other_nw"}]
  dict set sums leakage_nw [expr {[dict get \$sums leakage_nw] + \$value}]
  dict set sums \$figure [expr {[dict get \$sums \$figure] + \$value}]
  incr cells
}
check::expect {\$cells > 50} "the start netlist gives only \$cells standard cells"
set tool {}
foreach row [check::tsv $WORK/dry/snapshot/start_figures.tsv {figure mode corner value unit}] {
  if {[dict get \$row corner] eq "typical" && [dict get \$row unit] eq "nW"} {
    dict set tool [dict get \$row figure] [dict get \$row value]
  }
}
dict for {figure ours} \$sums {
  check::expect {[dict exists \$tool \$figure]} "start_figures.tsv has no \$figure at the typical corner"
  set theirs [dict get \$tool \$figure]
  check::expect {[check::is_number \$theirs] && abs(\$theirs - \$ours) <= 0.001} \
    "start \$figure: the tool gives \$theirs nW, the typical Liberty sums to [format %.4f \$ours] nW over \$cells cells"
  check::note "start \$figure \$theirs nW, Liberty [format %.4f \$ours] nW"
}

# CANDIDATE GAINS
# A swap or a resize gains its master's leakage less its target's.
set checked {}
foreach row [check::tsv $WORK/dry/report.tsv {instance move from to gain_nw}] {
  set move [dict get \$row move]
  set gain [dict get \$row gain_nw]
  if {\$move ni {swap resize} || ![check::is_number \$gain]} {
    continue
  }
  set from [dict get \$row from]
  set to [dict get \$row to]
  set ours [expr {[leakage_of \$from] - [leakage_of \$to]}]
  check::expect {abs(\$gain - \$ours) <= 0.001} \
    "[dict get \$row instance] \$move \$from -> \$to gains \$gain nW in report.tsv, the typical Liberty gives [format %.4f \$ours] nW"
  dict incr checked \$move
}
check::expect {[dict exists \$checked swap] && [dict exists \$checked resize]} "report.tsv prices no swap or no resize: \$checked"
check::note "gains of \$checked candidates match the Liberty"
TCL
tclsh_script leakage "$WORK/leakage.tcl"
echo "passed"
