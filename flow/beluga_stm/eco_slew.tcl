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
# 5_slew.odb without extracting again, which the finishing stage streams.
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
report_worst_slack -max
report_worst_slack -min
# MACRO STATUS
# The macros stand LOCKED as in the base; a stage that changed that fails.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
    error "$prefix: macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
write_db $eco_dir/5_slew.odb
