#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_lib config.tcl victims.tcl
need_case floor
case=build/cases/floor

# A victim's window is each gcell of its start wire widened by one gcell, on
# its own routing levels and the two above and below. The rule is checked on
# made-up cells around every level the case routes on, then the gcells of
# real wires and guides are compared with our own reading of the shapes.
cat >"$WORK/geometry.tcl" <<TCL
check::load_tool {config victims}
read_db $case/start.odb
set block [ord::get_db_block]

# RULE
set wrong {}
set tried 0
foreach level {2 3 4 5 6 7} {
  set occupancy {}
  anahuac::victims::occupy occupancy [list [list \$level 5 5]]
  for {set dl -4} {\$dl <= 4} {incr dl} {
    set other [expr {\$level + \$dl}]
    if {\$other < 1} {
      continue
    }
    for {set dx -3} {\$dx <= 3} {incr dx} {
      for {set dy -3} {\$dy <= 3} {incr dy} {
        set expected [expr {max(abs(\$dx), abs(\$dy)) <= 1 && abs(\$dl) <= 2}]
        set found [anahuac::victims::hits \$occupancy [list [list \$other [expr {5 + \$dx}] [expr {5 + \$dy}]]]]
        incr tried
        if {\$found != \$expected} {
          lappend wrong "victim at level \$level gcell (5,5), wire at level \$other gcell ([expr {5 + \$dx}],[expr {5 + \$dy}]): hit \$found"
        }
      }
    }
  }
}
check::note "\$tried cells tried against one victim cell, [llength \$wrong] wrong"
check::expect {[llength \$wrong] == 0} "window rule: [lindex \$wrong 0] ([llength \$wrong] cells wrong)"

# A victim that runs along three gcells on M2 and climbs to M3 at its end.
set occupancy {}
anahuac::victims::occupy occupancy {{2 3 4} {2 4 4} {2 5 4} {3 5 4}}
foreach {cells expected what} {
  {{4 6 5}} 1 "M4 diagonal to the M2 end"
  {{5 6 4}} 1 "M5 one gcell from the M3 end"
  {{4 2 3}} 1 "M4 diagonal to the M2 start"
  {{6 6 4}} 0 "M6, three levels above the M3 end"
  {{5 3 4}} 0 "M5 over the M2 start, three levels up"
  {{2 7 4}} 0 "M2 two gcells past the end"
  {{4 4 6}} 0 "M4 two rows above the middle"
  {{7 4 4} {2 4 6} {4 8 4}} 0 "three near misses together"
  {{7 4 4} {2 4 6} {4 6 3}} 1 "near misses with one hit"
} {
  check::expect {[anahuac::victims::hits \$occupancy \$cells] == \$expected} "window of a three-gcell victim: \$what gives [expr {1 - \$expected}]"
}

# GCELLS OF REAL SHAPES
# Our own reading uses the database's gcell grid and every wire and via box
# on a routing layer. A box edge on a grid line counts in the gcell that the line
# begins.
set grid [\$block getGCellGrid]
set xs [\$grid getGridX]
set ys [\$grid getGridY]
proc gcell {lines value} {
  set index 0
  for {set i 0} {\$i < [llength \$lines]} {incr i} {
    if {[lindex \$lines \$i] <= \$value} {
      set index \$i
    }
  }
  return \$index
}
proc cells_of_boxes {boxes} {
  set cells {}
  foreach box \$boxes {
    lassign \$box name x0 y0 x1 y1
    set level [[[[ord::get_db] getTech] findLayer \$name] getRoutingLevel]
    if {\$level <= 0} {
      continue
    }
    for {set gx [gcell \$::xs \$x0]} {\$gx <= [gcell \$::xs \$x1]} {incr gx} {
      for {set gy [gcell \$::ys \$y0]} {\$gy <= [gcell \$::ys \$y1]} {incr gy} {
        lappend cells [list \$level \$gx \$gy]
      }
    }
  }
  return [lsort -unique \$cells]
}

proc difference {a b} {
  set only {}
  foreach item \$a {
    if {\$item ni \$b} {
      lappend only \$item
    }
  }
  return \$only
}

# A via may count with its whole box on both of its levels, which adds the
# next gcell where an enclosure crosses a grid line. Such a cell is allowed
# when it is next to a cell of the same level, a missing cell never.
proc beside {cell cells} {
  lassign \$cell level gx gy
  foreach other \$cells {
    lassign \$other other_level ox oy
    if {\$other_level == \$level && abs(\$ox - \$gx) <= 1 && abs(\$oy - \$gy) <= 1} {
      return 1
    }
  }
  return 0
}

set nets 0
set extra 0
set levels {}
foreach net [\$block getNets] {
  if {[\$net getSigType] ne "SIGNAL" || [\$net getWire] eq "NULL"} {
    continue
  }
  set boxes {}
  foreach group [check::wire_shapes \$net] {
    lappend boxes {*}\$group
  }
  set ours [cells_of_boxes \$boxes]
  set theirs [lsort -unique [anahuac::victims::wire_cells \$net]]
  set missed [difference \$ours \$theirs]
  check::expect {\$missed eq {}} "wire gcells of [\$net getName] that the tool misses: \$missed"
  foreach cell [difference \$theirs \$ours] {
    check::expect {[beside \$cell \$ours]} "wire gcell \$cell of [\$net getName] lies beside no shape of the net"
    incr extra
  }
  foreach cell \$ours {
    dict set levels [lindex \$cell 0] 1
  }
  set ours [cells_of_boxes [check::guide_boxes \$net]]
  set theirs [lsort -unique [anahuac::victims::guide_cells \$net]]
  check::expect {\$ours eq \$theirs} "guide gcells of [\$net getName]: ours only [difference \$ours \$theirs], the tool's only [difference \$theirs \$ours]"
  incr nets
}
check::expect {\$nets >= 20} "only \$nets routed signal nets compared"
check::expect {[dict size \$levels] >= 2} "the wires compared use only levels [dict keys \$levels]"
check::note "wire and guide gcells of \$nets nets agree (\$extra via gcells beside a wire), levels [lsort [dict keys \$levels]]"

# A real victim wire, the routed net that ends furthest left, and probes one
# and two gcells to its right.
set victim ""
set least 1000000
foreach net [\$block getNets] {
  if {[\$net getSigType] ne "SIGNAL" || [\$net getWire] eq "NULL"} {
    continue
  }
  set right [lindex [lsort -integer -index 1 [anahuac::victims::wire_cells \$net]] end 1]
  if {\$right < \$least} {
    set least \$right
    set victim \$net
  }
}
set name [\$victim getName]
set cells [anahuac::victims::wire_cells \$victim]
set occupancy {}
anahuac::victims::occupy occupancy \$cells
set right [lindex [lsort -integer -index 1 \$cells] end]
lassign \$right level gx gy
proc probe {level gx gy} {
  set x [expr {([lindex \$::xs \$gx] + [lindex \$::xs [expr {\$gx + 1}]]) / 2}]
  set y [expr {([lindex \$::ys \$gy] + [lindex \$::ys [expr {\$gy + 1}]]) / 2}]
  return [anahuac::victims::box_cells \$level \$x \$y [expr {\$x + 10}] \$y]
}
check::expect {[llength \$xs] > \$gx + 4} "\$name lies too near the right edge"
set top 0
foreach cell \$cells {
  set top [expr {max(\$top, [lindex \$cell 0])}]
}
set up2 [expr {\$level + 2}]
set up3 [expr {\$top + 3}]
check::expect {[anahuac::victims::hits \$occupancy [probe \$up2 [expr {\$gx + 1}] \$gy]] == 1} "a wire one gcell right of \$name and two levels up misses its window"
check::expect {[anahuac::victims::hits \$occupancy [probe \$up2 [expr {\$gx + 2}] \$gy]] == 0} "a wire two gcells right of \$name hits its window"
check::expect {[anahuac::victims::hits \$occupancy [probe \$up3 [expr {\$gx + 1}] \$gy]] == 0} "a wire one gcell right of \$name and three levels above its top hits its window"
check::note "\$name ends at level \$level gcell (\$gx,\$gy): probes at +1 gcell +2 levels hit, +2 gcells or +3 levels miss"
TCL
openroad_script geometry "$WORK/geometry.tcl"
echo "passed"
