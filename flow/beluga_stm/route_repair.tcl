source flow/beluga_stm/setup.tcl
source flow/lib/layout_edit.tcl
set_thread_count $num_threads
set reports $build_dir/reports
set spef $build_dir/5_route.spef
set source_stage [expr {[info exists ::env(REPAIR_SOURCE)] ? $::env(REPAIR_SOURCE) : "5_2_route"}]

# EXTRACTION
# Extraction rewrites the wires that it reads, so the routed database is
# extracted in a session of its own and this one keeps the wires intact.
set extract_script $build_dir/route_repair_extract.tcl
set script [open $extract_script w]
puts $script "source flow/beluga_stm/setup.tcl
load_stage $source_stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef"
close $script
file delete -force $spef
exec [info nameofexecutable] -no_init -exit $extract_script >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "route repair: extraction wrote no $spef"
}

load_stage $source_stage
set ::clock_tree_built 1
read_sdc_strict $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $layout_dont_use
set block [ord::get_db_block]
read_spef -corner slow $spef
read_spef -corner fast $spef
source flow/beluga_stm/port_hold.tcl
if {![grt::have_routes]} {
  error "route repair: the database holds no global route"
}

proc report_electrical {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -violators -no_line_splits >> $file
  set report [open $file]
  set violators [regexp -all -line {\(VIOLATED\)$} [read $report]]
  close $report
  return $violators
}

# A layout without a slew, capacitance or hold miss is passed on as it is.
set violators [report_electrical $reports/repair_before.txt]
if {$violators == 0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
  puts "route repair: nothing to repair"
  save_stage 5_3_repair
  save_stage 5_route
  exit
}

# REPAIR SETTINGS
set repair_hold_margin 2         ;# ps, on the extraction of this layout
set repair_slew_margin 5         ;# percent, for the reroute of the nets that change

# SNAPSHOT
remove_fillers
set before [cell_snapshot $block]

# REPAIR ON EXTRACTED PARASITICS
# Nets left as they are keep their extracted parasitics, and a net that
# the resizer changes is estimated from its new global route.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
foreach {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $repair_slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $repair_hold_margin
foreach {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}

# LEGALIZE
# Cells that kept their master are locked, so only new and resized cells
# move into place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
set changes [cell_changes $block $before]
dict with changes {}
set changed_nets $nets
set touched [format "route repair: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" \
  $added $resized $moved $removed [dict size $changed_nets]]
puts $touched
set file [open $reports/repair_touched.txt w]
puts $file $touched
close $file

# REROUTE
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_route_repair.rpt

route_edited $block $reports/drt_repair_violations.rpt "route repair" 3

# FILL
place_fill $vt_flavors
if {![design_is_routed]} {
  error "route repair: unrouted nets remain"
}
set report [open $reports/drt_repair_violations.rpt]
set markers [regexp -all -line {^violation} [read $report]]
close $report
puts "route repair: $markers router violations"
report_design_area
save_stage 5_3_repair
save_stage 5_route

# CHECK ON THE NEW WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "route repair: [report_electrical $reports/repair_after.txt] pins over the slew or capacitance limit"
