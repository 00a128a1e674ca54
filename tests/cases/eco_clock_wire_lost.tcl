# A routed layout in which one clock net of several pins has lost its
# wire, on which holding the clock wires must stop.
source flow/lib/eco_edit.tcl
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach net [clock_nets $block] {
  if {[$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    puts "clock_wire_lost: [$net getName] loses its wire"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
hold_clock_wires $block
