# A finished ECO layout in which one clock net's wire also carries the
# shapes of another clock net's wire, which the clock-wire check must fail
# on.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend clocks $net
  }
}
set changed [lindex $clocks 0]
set donor [lindex $clocks 1]
[$changed getWire] append [$donor getWire]
puts "clock_wire_changed: [$changed getName] carries the wire of [$donor getName] too"
write_db $::env(BAD_DB)
