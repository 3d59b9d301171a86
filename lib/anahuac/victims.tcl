namespace eval anahuac {}
namespace eval anahuac::victims {
  variable grid {}
}

# GCELL GRID
# Gcell indices come from the database's own grid, which the global router
# uses. Its lines are evenly spaced except at the far edge.
proc anahuac::victims::grid {} {
  variable grid
  if {[dict size $grid]} {
    return $grid
  }
  set gcells [[ord::get_db_block] getGCellGrid]
  if {$gcells eq "NULL"} {
    anahuac::fail "the database has no gcell grid, so victim windows cannot be drawn" stage
  }
  set xs [$gcells getGridX]
  set ys [$gcells getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    anahuac::fail "the gcell grid has fewer than two lines in x or y" stage
  }
  set grid [dict create xs $xs ys $ys]
  return $grid
}

proc anahuac::victims::index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  if {$value <= [lindex $lines 0]} {
    return 0
  }
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Gcells of a box on one routing level, as "level gx gy" triples.
proc anahuac::victims::box_cells {level x1 y1 x2 y2} {
  set grid [grid]
  set xs [dict get $grid xs]
  set ys [dict get $grid ys]
  set cells {}
  set left [index $xs $x1]
  set right [index $xs $x2]
  set bottom [index $ys $y1]
  set top [index $ys $y2]
  for {set gx $left} {$gx <= $right} {incr gx} {
    for {set gy $bottom} {$gy <= $top} {incr gy} {
      lappend cells [list $level $gx $gy]
    }
  }
  return $cells
}

# A via counts on the routing levels above and below its cut.
proc anahuac::victims::shape_levels {shape layer} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL" || $via eq ""} {
      set via [$shape getVia]
      return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  return [list [$layer getRoutingLevel]]
}

# WIRE AND GUIDE CELLS
# Each returns the sorted, unique "level gx gy" triples that a net occupies:
# its routed wire, or the guides that the last global route gave it.
proc anahuac::victims::wire_cells {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set cells {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach level [shape_levels $shape [$path_shape cget -layer]] {
        if {$level > 0} {
          lappend cells {*}[box_cells $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

proc anahuac::victims::guide_cells {net} {
  set cells {}
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level <= 0} {
      continue
    }
    set box [$guide getBox]
    lappend cells {*}[box_cells $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -unique $cells]
}

# WINDOWS
# A window is every gcell that a victim's wire occupies, widened by one gcell,
# on the victim's own levels and those within two of them. OpenRCX grounds
# couplings below its threshold, so a screen on the SPEF's coupling records
# would miss a new wire one gcell away on a layer two above.
#
# An occupancy is a dict "gx,gy" -> bit mask of levels. A set of cells hits
# an occupancy when any cell lies within one gcell and two levels of it.
proc anahuac::victims::occupy {occupancy_name cells} {
  upvar 1 $occupancy_name occupancy
  foreach cell $cells {
    lassign $cell level gx gy
    set key $gx,$gy
    set mask [expr {[dict exists $occupancy $key] ? [dict get $occupancy $key] : 0}]
    dict set occupancy $key [expr {$mask | (1 << $level)}]
  }
}

proc anahuac::victims::hits {occupancy cells} {
  foreach cell $cells {
    lassign $cell level gx gy
    set reach [expr {(0x1f << $level) >> 2}]
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [expr {$gx + $dx}],[expr {$gy + $dy}]
        if {[dict exists $occupancy $key] && ([dict get $occupancy $key] & $reach)} {
          return 1
        }
      }
    }
  }
  return 0
}

# CELL FILES
# windows.tsv keeps each victim's own wire cells, one row a cell, so that
# later stages rebuild windows without the start's wires.
proc anahuac::victims::write_cells {file rows} {
  set channel [open $file.part w]
  puts $channel [join {net level gx gy} \t]
  foreach row $rows {
    lassign $row net cells
    foreach cell $cells {
      puts $channel [join [list $net {*}$cell] \t]
    }
  }
  close $channel
  file rename -force $file.part $file
}

# Returns dict net -> list of cells.
proc anahuac::victims::read_cells {file} {
  if {![file isfile $file]} {
    anahuac::fail "victim window table $file is missing" stage
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join {net level gx gy} \t]} {
    anahuac::fail "$file does not begin with the header 'net level gx gy'" stage
  }
  set result {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]]
        || ![string is integer -strict [lindex $fields 2]] || ![string is integer -strict [lindex $fields 3]]} {
      anahuac::fail "$file: cannot read line '$line'" stage
    }
    dict lappend result [lindex $fields 0] [lrange $fields 1 3]
  }
  return $result
}
