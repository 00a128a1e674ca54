source flow/beluga_stm/setup.tcl
set_thread_count $num_threads
set eco_dir [setting ECO_DIR build/beluga_stm_eco]
set reports $eco_dir/reports
set prefix "eco slew"

# SLEW BY THRESHOLD SWAP AFTER THE CLEAN-UP
# Each cell that drives a data pin over the second stepping's 90 ps limit
# takes its SLVT twin, which has the same outline and pins, so no cell or
# wire moves and the clean-up's extraction still holds. A scan flop may
# take its twin too: its clock pin and the tree stay. The stage writes
# 5_slew.odb without extracting again, which the finishing stage streams.
set slew_limit 90.0              ;# ps, the second stepping's data transition

read_db $eco_dir/5_clean.odb
source $platform_dir/liberty_suppressions.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach liberty [platform_liberty $corner $vt_flavors $macro_masters] {
    read_liberty -corner $corner $liberty
  }
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc_strict constraints/eco_func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS TT FF} {
  read_spef -corner $corner $eco_dir/5_clean.spef
}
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
puts [format "%s: %d data pins over %.0f ps, hold %.2f ps" $prefix [dict size $misses] $slew_limit $start_hold]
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
  $prefix [dict size $swapped] [dict size $misses] $slew_limit [worst_hold]]
dict for {pin inst} $misses {
  puts "$prefix: left over $pin, driven by [$inst getName]"
}
report_worst_slack -max
report_worst_slack -min
# MACRO STATUS
# Each round locks the placed cells around its legalization and frees
# every locked one after it, so the rounds left the macros PLACED where the
# base has them LOCKED. They take the base's status back; no macro moved.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    incr macros
  }
}
puts "$prefix: $macros macros locked as in the base"
write_db $eco_dir/5_slew.odb
