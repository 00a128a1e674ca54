source flow/beluga_stm/setup.tcl
source flow/lib/layout_edit.tcl
set_thread_count $num_threads
set eco_dir [setting ECO_DIR build/beluga_stm_eco]
set reports $eco_dir/reports
set prefix "eco clean"

# ROUTER MARKERS AND SLEW AFTER THE SECOND ROUND
# Each round's route can leave markers: after a stop on a pin without an
# access point (DRT-1231) a round routes every signal net again, and on
# signoff-r3's layout that route stalled at 752 markers from its fourth
# iteration on, most of them shorts between long M6 nets that the first
# round had buffered. Every net named in a marker loses its wires and is
# routed again, global and detailed, a few times over. The nets over the
# 90 ps slew limit were those shorted nets' drivers, which the next
# stage (eco_slew.tcl) swaps. The result is 5_clean.odb, written ahead of
# extraction, which drops the router's patches, and its extraction.
set clean_passes 3

read_db $eco_dir/5_route.odb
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
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# The nets named in a router report's markers. A clock net keeps its
# wires where a marker also names a signal net, which is rerouted in its
# place, so that the frozen tree's insertion delay stays as built.
proc marker_nets {file block} {
  set report [open $file]
  set text [read $report]
  close $report
  set nets {}
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set signals {}
    set clocks {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco clean: no net $name"
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocks $name
      } else {
        lappend signals $name
      }
    }
    foreach name [expr {[llength $signals] ? $signals : $clocks}] {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

# REROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
set markers $reports/eco_2_drt.rpt
for {set pass 1} {$pass <= $clean_passes} {incr pass} {
  set names [marker_nets $markers $block]
  if {![llength $names]} {
    break
  }
  puts "$prefix: pass $pass, [llength $names] nets in the markers of $markers"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_clean_${pass}_congestion.rpt
  set markers $reports/eco_clean_${pass}_drt.rpt
  route_edited $block $markers "$prefix pass $pass" 3
}
set left [llength [marker_nets $markers $block]]
puts "$prefix: $left nets in the markers of $markers"
place_fill $vt_flavors
if {![design_is_routed]} {
  error "$prefix: unrouted nets remain"
}

# EXTRACTION
write_db $eco_dir/5_clean.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/5_clean.spef

