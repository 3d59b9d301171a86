# The tree builder puts the SRAMs on a macro tree of their own and clocks them
# well ahead of the flops. Their clock pins are taken off the clock net here and
# hung on the register tree in post_cts.tcl.
set ::ci_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::ci_macro_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "Took [llength $::ci_macro_clocks] macro clock pins off the clock nets"
