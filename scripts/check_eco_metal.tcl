# The ECO's metal delta against the base, and the frozen clock wires.
# Compares every net's routed wires in the two databases (each wire as its
# sorted segments and vias) and every instance's master and placement:
# - signal nets whose wires differ, new or gone;
# - clock nets (typed CLOCK in the base) whose wires differ, which fails;
# - cells added, resized, moved and removed, counted as sign-off's frozen
#   check counts them (fill, tap and decap cells left out), with the
#   resized cells that also moved named, since sign-off counts those in
#   both columns.
# Environment: METAL_BASE_DB, METAL_ECO_DB; METAL_LIST (optional) names a
# file for the lists of nets and cells.
source flow/lib/eco_edit.tcl
set base_path $::env(METAL_BASE_DB)
set eco_path $::env(METAL_ECO_DB)
set list_path [expr {[info exists ::env(METAL_LIST)] ? $::env(METAL_LIST) : ""}]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Net name to its sig type and wire shapes
proc net_table {block} {
  set table {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    dict set table [$net getName] [list [$net getSigType] $shapes]
  }
  return $table
}

# Instance name to master, origin and orientation; fill, tap and decap
# cells left out
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    }
    dict set table [$inst getName] [list $master [$inst getOrigin] [$inst getOrient]]
  }
  return $table
}

set base_block [open_block $base_path]
set eco_block [open_block $eco_path]
set base_nets [net_table $base_block]
set eco_nets [net_table $eco_block]
set base_cells [cell_table $base_block]
set eco_cells [cell_table $eco_block]

# NETS
set lists {}
set counts [dict create signal_changed 0 signal_new 0 signal_gone 0 clock_changed 0 clocks 0]
dict for {name entry} $base_nets {
  lassign $entry type shapes
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  if {$kind eq "clock"} {
    dict incr counts clocks
  }
  if {![dict exists $eco_nets $name]} {
    if {$kind eq "clock"} {
      fail "clock net $name is gone from the ECO layout"
      dict incr counts clock_changed
    } else {
      dict incr counts signal_gone
      lappend lists "net gone $name"
    }
    continue
  }
  if {[lindex [dict get $eco_nets $name] 1] ne $shapes} {
    dict incr counts ${kind}_changed
    lappend lists "net $kind $name"
    if {$kind eq "clock"} {
      fail "clock net $name has other wires in the ECO layout"
    }
  }
}
dict for {name entry} $eco_nets {
  if {![dict exists $base_nets $name]} {
    if {[lindex $entry 0] eq "CLOCK"} {
      fail "clock net $name is new in the ECO layout"
    }
    dict incr counts signal_new
    lappend lists "net new $name"
  }
}

# CELLS
set added 0
set removed 0
set resized 0
set moved 0
set resized_moved 0
dict for {name entry} $eco_cells {
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master origin orient
  lassign $entry eco_master eco_origin eco_orient
  set placed_elsewhere [expr {$origin ne $eco_origin || $orient ne $eco_orient}]
  if {$master ne $eco_master} {
    incr resized
    if {$placed_elsewhere} {
      incr resized_moved
      lappend lists "cell resized and moved $name $master $origin $orient to $eco_master $eco_origin $eco_orient"
    }
  } elseif {$placed_elsewhere} {
    incr moved
    lappend lists "cell moved $name $master $origin $orient to $eco_origin $eco_orient"
  }
}
dict for {name entry} $base_cells {
  if {![dict exists $eco_cells $name]} {
    incr removed
    lappend lists "cell removed $name"
  }
}

dict with counts {}
puts [format "metal: %d signal nets with other wires, %d new, %d gone; %d of %d clock nets with other wires" \
  $signal_changed $signal_new $signal_gone $clock_changed $clocks]
puts [format "cells: %d added, %d resized (%d of them moved), %d moved without resizing, %d removed; sign-off's moved count is %d" \
  $added $resized $resized_moved $moved $removed [expr {$moved + $resized_moved}]]
if {$list_path ne ""} {
  set out [open $list_path w]
  puts $out [join $lists \n]
  close $out
}
if {!$clocks} {
  fail "no clock net in $base_path"
}
if {$failures} {
  exit 1
}
puts "PASS: every clock net keeps its wires"
