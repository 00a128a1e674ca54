source flow/beluga_stm/setup.tcl
source flow/lib/layout_edit.tcl
source flow/lib/eco_edit.tcl
set_thread_count $num_threads
set base_dir [setting BASE_DIR build/beluga_stm]
set eco_dir [setting ECO_DIR build/beluga_stm_eco]
set round [setting ECO_ROUND 1]
set mode [setting ECO_MODE func]
set reports $eco_dir/reports
file mkdir $reports

# ROUNDS
# The first round starts from the base layout and its extraction, and
# each later one from the round before it, mending what that round's own
# route left. The last round's result is what the clean-up takes.
set last_round 3
if {$round == 1} {
  set start_db $base_dir/6_final.odb
  set start_spef $base_dir/6_final.spef
} else {
  set start_db $eco_dir/eco_[expr {$round - 1}].odb
  set start_spef $eco_dir/eco_[expr {$round - 1}].spef
}
set result [expr {$round == $last_round ? "5_route" : "eco_$round"}]
set prefix "eco round $round"

# ECO SETTINGS
# The margins are the plan's for the ECO (Beluga-STM implementation plan,
# "Flow margins"): the round repairs against its own extraction, and
# sign-off's extraction of the final layout differs from it by a few ps and
# percent, so the round aims below the second stepping's limits.
# The later rounds aim 1 ps of hold and 2% of slew further in, which
# their routes take back (release-r6: hold 5.02 ps repaired and 4.80 ps
# routed). A round's repair estimates the wires of the nets that it
# changes, and in release-r7 the second round's route left hold at 3.12 ps
# against 6.01 ps repaired, and 25 data pins over 81 ps after the
# clean-up. A third round repairs on the second round's routed
# extraction, where it changes few nets and its estimate holds.
set hold_margin [expr {$round == 1 ? 5 : 6}]    ;# ps of hold slack over the 10 ps uncertainty
set slew_margin [expr {$round == 1 ? 10 : 12}]  ;# percent under the 90 ps data transition
set hold_buffer_percent 2        ;# of all instances, within the touch budget
set leftover_cell BUFx2_ASAP7_75t_R
set leftover_passes 4
set leftover_setup_room 25       ;# ps of setup slack that a leftover buffer may take
set route_adjustment 0.25
set route_attempts 4             ;# a stop on a pin without access point, handled

# LOAD
eco_load $start_db constraints/eco_$mode.sdc $start_spef
set_dont_use $layout_dont_use
# The clock tree's sinks keep their masters: a flop that took another
# size would move its clock pin off the tree's frozen wires.
set_dont_use {SDFH* DFFH* DFFL* ASYNC_DFFH*}
set block [ord::get_db_block]

# Worst slacks and slew violators at one stage of the round. Returns the
# number of data pins over their slew limit, since the frozen clock tree's
# own slew is not for this ECO to mend.
proc report_round {stage} {
  set file $::reports/eco_${::round}_$stage.txt
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -violators -no_line_splits >> $file
  set report [open $file]
  set text [read $report]
  close $report
  set data_pins 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    if {![sta::is_clock [get_pins $name]]} {
      incr data_pins
    }
  }
  puts "$::prefix, $stage: $data_pins data pins over the slew or capacitance limit"
  puts [join [regexp -all -inline -line {^(?:worst|tns).*$} $text] \n]
  return $data_pins
}
set start_slew [report_round start]

# The test controls are freed for the repair, as in the base flow, so that
# the scan paths are repaired with the functional ones.
foreach {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}

# SNAPSHOT
# Every cell is locked where it stands, so that legalization moves only
# the cells that this round adds or resizes.
remove_fillers
set before [cell_snapshot $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# REPAIR
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# LEFTOVER HOLD MISSES
# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each one
# below the margin gets a buffer of its own right before the capturing
# pin, unless its setup slack could not take the buffer.
for {set pass 1} {$pass <= $leftover_passes} {incr pass} {
  # Each endpoint's path is its worst over the corners.
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $leftover_setup_room} {
      puts [format "%s: pass %d leaves %s, hold %.2f ps, setup %.2f ps" $prefix $pass \
        [get_full_name $pin] [get_property $path slack] $setup_slack]
      continue
    }
    dict set misses [get_full_name $pin] 1
  }
  if {![dict size $misses]} {
    break
  }
  puts "$prefix: pass $pass buffers [dict size $misses] leftover hold endpoints"
  set index 0
  foreach name [dict keys $misses] {
    incr index
    insert_buffer -buffer_cell $leftover_cell -load_pins [get_pins $name] \
      -buffer_name hold_eco${round}_${pass}_$index -net_name hold_eco${round}_${pass}_net_$index
  }
}
foreach {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}
report_round repair

# LEGALIZE
# A resized cell may have grown into its neighbour, so it is freed too.
# The cells that move keep one site from every neighbour, which leaves the
# router room at their pins and at their neighbours'.
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend free $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend free $inst
  }
}
set free_cells [lmap inst $free {sta::find_instance [$inst getName]}]
if {"NULL" in $free_cells || "" in $free_cells} {
  error "$prefix: a changed cell has no timing instance"
}
set_placement_padding -instances $free_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $free_cells -left 0 -right 0

# Cells under clock wires
set clearance [clear_of_clock_wires $block $free]
puts [format "%s: %d changed cells moved off the clock wires, %d without a place clear of them" \
  $prefix [llength [dict get $clearance moved]] [llength [dict get $clearance stuck]]]
foreach name [dict get $clearance stuck] {
  puts "$prefix: $name stays under a clock wire"
}
# Only the cells locked here are freed again; the macros stay LOCKED as in
# the base.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set changes [cell_changes $block $before]
dict with changes {}
set touched_nets $nets
check_placement -verbose
puts [format "%s: %d cells added, %d resized, %d moved, %d removed, %d nets to reroute" \
  $prefix $added $resized $moved $removed [dict size $touched_nets]]

# A round that changes nothing passes its database on unchanged, with the
# router markers of the layout it starts from (none for the base).
if {$added + $resized + $moved + $removed == 0} {
  puts "$prefix: nothing changed"
  place_fill $vt_flavors
  write_db $eco_dir/$result.odb
  file copy -force $start_spef $eco_dir/$result.spef
  if {$round > 1} {
    file copy -force $reports/eco_[expr {$round - 1}]_drt.rpt $reports/eco_${round}_drt.rpt
  } else {
    close [open $reports/eco_${round}_drt.rpt w]
  }
  exit 0
}

# The clock tree stays as built: no net of it may be among the nets to
# reroute, which would mean a sink or a tree cell was changed.
dict for {name net} $touched_nets {
  if {[$net getSigType] eq "CLOCK"} {
    error "$prefix: the clock net $name reaches a changed cell"
  }
}

# REROUTE
# The nets whose pins were added, resized or moved lose their wires, and
# so do the nets with a wire end on a pin's M2 shape at a line of the
# route grid, on which the detailed router can stop (DRT-1231).
set cut_nets [pin_cut_nets $block]
set cut_rerouted 0
dict for {name pins} $cut_nets {
  puts "$prefix: wire end on the M2 shape of [join [lsort -unique $pins] {, }] on a grid line, $name rerouted"
  if {![dict exists $touched_nets $name]} {
    dict set touched_nets $name [$block findNet $name]
    incr cut_rerouted
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "%s: %d signal nets lose their wires, %d of them for a wire end on a pin" \
  $prefix [dict size $touched_nets] $cut_rerouted]
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt

# The tracks beside the clock wires are kept clear while the round's nets
# route, and the clock tree's wires are held as fixed metal, so that no
# worker rips one up; both are given back after. The last round routes
# its few nets without the keep-outs: its repair estimates their wires,
# and the detours round the keep-outs put data pins back over 90 ps
# (release-r8, four pins after its third round).
set keepouts {}
if {$round < $last_round} {
  set keepouts [clock_keepouts $block $eco_keepout_layers $eco_keepout_tracks]
  set keepouts [check_keepouts $block $keepouts $reports/eco_${round}_keepouts]
}
puts "$prefix: [llength $keepouts] keep-outs beside the clock wires"
set kept [hold_clock_wires $block]
puts "$prefix: [dict size $kept] clock nets hold their wires"
set start_time [clock seconds]
set stops [route_edited $block $reports/eco_${round}_drt.rpt $prefix $route_attempts]
puts [format "%s: detailed route %d s, %d stops on a pin without access point" \
  $prefix [expr {[clock seconds] - $start_time}] [llength $stops]]
release_clock_wires $block $kept
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# FILL
place_fill $vt_flavors
# The nets left open are listed, and the layout is kept for a look.
if {![design_is_routed -verbose]} {
  write_db $eco_dir/${result}_open.odb
  error "$prefix: unrouted nets remain, layout in ${result}_open.odb"
}
write_db $eco_dir/$result.odb

# EXTRACTION
# The next round times this round's own wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$result.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $eco_dir/$result.spef
}
report_round routed
