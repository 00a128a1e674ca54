source flow/beluga_stm/setup.tcl
source flow/lib/layout_edit.tcl
source flow/lib/eco_edit.tcl
set_thread_count $num_threads
set eco_dir [setting ECO_DIR build/beluga_stm_eco]
set reports $eco_dir/reports
set prefix "eco slew"

# SLEW BY THRESHOLD SWAP AFTER THE CLEAN-UP
# Each cell that drives a data pin over the round's slew target (the 90 ps
# limit less the rounds' 10% margin, Beluga-STM implementation plan, "Flow
# margins") takes its SLVT twin, which has the same outline and pins, so no cell or
# wire moves and the clean-up's extraction still holds. A scan flop may
# take its twin too: its clock pin and the tree stay. The stage writes
# 5_slew.odb, which the finishing stage extracts and streams.
set slew_limit 90.0              ;# ps, the second stepping's data transition
set slew_margin 10               ;# percent
set slew_target [expr {$slew_limit * (1 - $slew_margin / 100.0)}]

eco_load $eco_dir/5_clean.odb constraints/eco_func.sdc $eco_dir/5_clean.spef
# The target stands in for the limit while the drivers are chosen; data
# pins only, so the clock tree keeps its own limit.
set_max_transition $slew_target [current_design]
set block [ord::get_db_block]
set db [ord::get_db]

# SLEW BY THRESHOLD SWAP
# The SLVT twin of a logic cell or scan flop, or "" for a latch, a clock
# gate, a cell already SLVT or one without a twin
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor]} {
    return ""
  }
  if {[regexp {^(DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[$::db findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# The data pins over the limit at any corner, each with its net's driver
proc slew_misses {} {
  set misses {}
  set file $::reports/eco_clean_slew.txt
  report_check_types -max_slew -violators -no_line_splits > $file
  set report [open $file]
  set text [read $report]
  close $report
  foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set pin [get_pins $name]
    if {[sta::is_clock $pin]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict set misses $name [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  return $misses
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set misses [slew_misses]
set start_hold [worst_hold]
puts [format "%s: %d data pins over %.0f ps, hold %.2f ps" $prefix [dict size $misses] $slew_target $start_hold]
set swapped {}
dict for {pin inst} $misses {
  set twin [slvt_twin $inst]
  set driver [$inst getName]
  if {$twin eq "" || [dict exists $swapped $driver]} {
    continue
  }
  puts "$prefix: $driver [[$inst getMaster] getName] to $twin for $pin"
  dict set swapped $driver [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $twin]
}
set misses [slew_misses]
puts [format "%s: %d drivers swapped to SLVT, %d data pins over %.0f ps, hold %.2f ps" \
  $prefix [dict size $swapped] [dict size $misses] $slew_target [worst_hold]]
dict for {pin inst} $misses {
  puts "$prefix: left over $pin, driven by [$inst getName]"
}

# SIZING WHERE THE SWAP FALLS SHORT
# A buffer that its SLVT twin leaves over the target is too weak for a
# wire that came out longer than its round estimated. In run release-r12
# wire34055, a BUFx2 that the third round added, drove 48 um across the
# south macros to wire33748/A, 99.8 ps at its own output and 105.7 ps at
# the far end at sign-off. No buffer can stand over the macros, and the
# resizer's slew repair put its new buffers beside the driver, which left
# the long wire as it was. Such a driver takes the smallest stronger SLVT
# buffer that brings its pins under the target on the same wires. It is
# legalized with every other cell locked and kept off the clock wires,
# its nets are routed again beside the held clock wires, as in the rounds,
# and a new extraction shows what is left.
set size_ladder {BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
set swapped_misses $misses
if {[dict size $swapped_misses]} {
  remove_fillers
  set before [cell_snapshot $block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -start_incremental
  set drivers {}
  dict for {pin inst} $swapped_misses {
    dict set drivers [$inst getName] $inst
  }
  dict for {name inst} $drivers {
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      puts "$prefix: $name is no buffer and keeps its size"
      continue
    }
    foreach size $size_ladder {
      $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
      set left 0
      dict for {pin driver} [slew_misses] {
        if {[$driver getName] eq $name} {
          incr left
        }
      }
      if {!$left} {
        break
      }
    }
    puts "$prefix: $name to [[$inst getMaster] getName], $left of its pins left over $slew_target ps"
  }
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend free $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set clearance [clear_of_clock_wires $block $free]
  check_placement -verbose
  set changes [cell_changes $block $before]
  puts [format "%s: %d cells added, %d resized, %d moved, %d nets to reroute, %d cells moved off the clock wires" \
    $prefix [dict get $changes added] [dict get $changes resized] [dict get $changes moved] \
    [dict size [dict get $changes nets]] [llength [dict get $clearance moved]]]
  dict for {name net} [dict get $changes nets] {
    if {[$net getSigType] eq "CLOCK"} {
      error "$prefix: the clock net $name reaches a changed cell"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_slew_congestion.rpt
  set kept [hold_clock_wires $block]
  route_edited $block $reports/eco_slew_drt.rpt $prefix 4
  release_clock_wires $block $kept
  set report [open $reports/eco_slew_drt.rpt]
  puts "$prefix: [regexp -all -line {^violation type:} [read $report]] router markers left"
  close $report
  place_fill $vt_flavors
  if {![design_is_routed -verbose]} {
    error "$prefix: unrouted nets remain"
  }
  # Written ahead of the extraction, which drops the router's patches
  write_db $eco_dir/5_slew.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/5_slew.spef
  foreach corner {SS TT FF} {
    read_spef -corner $corner $eco_dir/5_slew.spef
  }
  set misses [slew_misses]
  puts [format "%s: after sizing, %d data pins over %.0f ps, hold %.2f ps" \
    $prefix [dict size $misses] $slew_target [worst_hold]]
  dict for {pin inst} $misses {
    puts "$prefix: left over $pin, driven by [$inst getName]"
  }
}
report_worst_slack -max
report_worst_slack -min
# MACRO STATUS
# The macros stand LOCKED as in the base; a stage that changed that fails.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
    error "$prefix: macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
if {![dict size $swapped_misses]} {
  write_db $eco_dir/5_slew.odb
}
