# Draw a random sample of signal nets off the clock network from a routed
# database, for a no-edit noise run (doc/spec.rst, Judging and bars).
#
#   openroad -no_init -no_splash -exit scripts/noise/sample_nets.tcl
#
# with ODB, COUNT, SEED and OUT in the environment. A net is left out when
# it is special, the clock-tree builder marked it CLOCK, or it reaches a
# clock pin. The names are sorted before the draw, so the same database and
# seed give the same list. One Tcl list element a line, as -nets reads it.

foreach name {ODB COUNT SEED OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "sample_nets: $name is not set"
    exit 2
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set pool {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set clock 0
  set wired 0
  foreach iterm [$net getITerms] {
    set wired 1
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  if {!$clock && $wired} {
    lappend pool [$net getName]
  }
}
set pool [lsort $pool]
set count $::env(COUNT)
if {$count > [llength $pool]} {
  puts stderr "sample_nets: $count nets asked for, [llength $pool] in the pool"
  exit 2
}
expr {srand($::env(SEED))}
# Partial Fisher-Yates shuffle.
for {set i 0} {$i < $count} {incr i} {
  set j [expr {$i + int(rand() * ([llength $pool] - $i))}]
  set chosen [lindex $pool $j]
  lset pool $j [lindex $pool $i]
  lset pool $i $chosen
}
set channel [open $::env(OUT) w]
foreach name [lsort [lrange $pool 0 [expr {$count - 1}]]] {
  puts $channel [list $name]
}
close $channel
puts "sample_nets: $count of [llength $pool] nets, seed $::env(SEED)"
