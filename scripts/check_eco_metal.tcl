# The ECO's metal delta against the base, and the frozen clock wires.
# Compares every net's routed wires in the two databases (each wire as its
# sorted segments and vias) and every instance's master and placement:
# - signal nets whose wires differ, new or gone;
# - clock nets (typed CLOCK in the base) whose wires differ, which fails;
# - cells added, resized, moved and removed, counted as sign-off's frozen
#   check counts them (fill, tap and decap cells left out), with the
#   resized cells that also moved named, since sign-off counts those in
#   both columns.
# - the coupling capacitance between clock nets and signal nets in the
#   base's and the ECO's extractions, added and removed, in total and for
#   the clock net with the most added (a figure, not a limit).
# Environment: METAL_BASE_DB, METAL_ECO_DB; METAL_LIST (optional) names a
# file for the lists of nets and cells; METAL_BASE_SPEF and METAL_ECO_SPEF
# (optional, both or neither) the two extractions.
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

# COUPLING TO THE CLOCK NETS
# By clock net, the coupling capacitance in fF to each signal net, read
# from the clock net's own section of an extraction (OpenRCX writes each
# coupling capacitor in the sections of both nets). A node of a pin
# belongs to the net whose connections list it.
proc clock_coupling {path clocks} {
  set file [open $path]
  fconfigure $file -buffersize 1048576
  set names {}
  set pin_nets {}
  set caps {}
  set net ""
  set clock 0
  set section ""
  set nets 0
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
      {\*D_NET} {
        set net [dict get $names [lindex $fields 1]]
        set clock [dict exists $clocks $net]
        set section ""
        incr nets
      }
      {\*CONN} { set section conn }
      {\*CAP} { set section cap }
      {\*RES} - {\*END} { set section "" }
      {\*I} - {\*P} {
        if {$section eq "conn"} {
          dict set pin_nets [lindex $fields 1] $net
        }
      }
      {\**} {
        if {$net eq "" && [llength $fields] == 2} {
          dict set names [lindex $fields 0] [lindex $fields 1]
        }
      }
      default {
        if {$section eq "cap" && $clock && [llength $fields] == 4} {
          dict lappend caps $net [lindex $fields 2] [lindex $fields 3]
        }
      }
    }
  }
  close $file
  if {!$nets} {
    error "clock_coupling: no net section in $path"
  }
  set table {}
  dict for {clock entries} $caps {
    foreach {node value} $entries {
      if {[dict exists $pin_nets $node]} {
        set other [dict get $pin_nets $node]
      } else {
        set other [dict get $names [lindex [split $node :] 0]]
      }
      if {![dict exists $clocks $other]} {
        dict set table $clock $other [expr {[value_of $table $clock $other] + $value * 1000.0}]
      }
    }
  }
  return $table
}

# A value of a nested dictionary, 0.0 where there is none
proc value_of {table args} {
  if {[dict exists $table {*}$args]} {
    return [dict get $table {*}$args]
  }
  return 0.0
}

if {[info exists ::env(METAL_BASE_SPEF)] || [info exists ::env(METAL_ECO_SPEF)]} {
  set clocks {}
  dict for {name entry} $base_nets {
    if {[lindex $entry 0] eq "CLOCK"} {
      dict set clocks $name 1
    }
  }
  set base_coupling [clock_coupling $::env(METAL_BASE_SPEF) $clocks]
  set eco_coupling [clock_coupling $::env(METAL_ECO_SPEF) $clocks]
  set totals [dict create base 0.0 eco 0.0 added 0.0 removed 0.0]
  set worst_clock ""
  set worst [list 0.0 0.0]
  dict for {clock -} $clocks {
    set before [expr {[dict exists $base_coupling $clock] ? [dict get $base_coupling $clock] : {}}]
    set after [expr {[dict exists $eco_coupling $clock] ? [dict get $eco_coupling $clock] : {}}]
    set coupling_added 0.0
    set coupling_removed 0.0
    foreach other [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
      set delta [expr {[value_of $after $other] - [value_of $before $other]}]
      if {$delta > 0} {
        set coupling_added [expr {$coupling_added + $delta}]
      } else {
        set coupling_removed [expr {$coupling_removed - $delta}]
      }
      dict set totals base [expr {[dict get $totals base] + [value_of $before $other]}]
      dict set totals eco [expr {[dict get $totals eco] + [value_of $after $other]}]
    }
    dict set totals added [expr {[dict get $totals added] + $coupling_added}]
    dict set totals removed [expr {[dict get $totals removed] + $coupling_removed}]
    if {$coupling_added > [lindex $worst 0]} {
      set worst [list $coupling_added $coupling_removed]
      set worst_clock $clock
    }
  }
  puts [format "coupling: clock nets to signal nets %.1f fF in the base, %.1f fF in the ECO layout, %.1f fF added, %.1f fF removed" \
    [dict get $totals base] [dict get $totals eco] [dict get $totals added] [dict get $totals removed]]
  puts [format "coupling: most added on %s, %.1f fF added, %.1f fF removed" $worst_clock {*}$worst]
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
