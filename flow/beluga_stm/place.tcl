source flow/beluga_stm/setup.tcl
set_thread_count $num_threads
load_stage 2_floorplan
read_sdc_strict $sdc_func
set_dont_use [concat $layout_dont_use $place_dont_use]
set reports $build_dir/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# STAGING REGISTERS
# Each memory's staging registers drive only its pins, which lie along one
# edge. Left to the placer, a memory's registers spread past the far side
# of the macro, which stretched their gated clock and pin nets over 60 um.
# They are therefore set beside the pin that each drives, held there
# through global placement, and released for legalization. The placer's
# fence regions were tried first and diverged (GPL-0307).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
set staging_fill 0.6
set staged_cells {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  regsub {\.[^.]*$} [$macro getName] {} wrapper
  set members {}
  foreach inst [$block getInsts] {
    if {$inst ne $macro && [string first "$wrapper." [$inst getName]] == 0} {
      dict set members [$inst getName] $inst
    }
  }

  # Scan flops have only an inverted output, so an inverter may stand
  # between a staging register and its pin. It goes with the register.
  set target {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set source [[$net getFirstOutput] getInst]
    if {[dict exists $members [$source getName]]} {
      dict set target [$source getName] $pin_y
      continue
    }
    foreach input [$source getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getFirstOutput] ne "NULL"} {
        set register [[$input_net getFirstOutput] getInst]
        if {[dict exists $members [$register getName]]} {
          dict set members [$source getName] $source
          dict set target [$source getName] $pin_y
          dict set target [$register getName] $pin_y
        }
      }
    }
  }
  if {![dict size $target]} {
    error "place: [$macro getName] has no staging registers on its pins"
  }
  set pin_ys [lsort -integer [dict values $target]]
  set middle [lindex $pin_ys [expr {[llength $pin_ys] / 2}]]
  set total_width 0
  set widest 0
  dict for {name inst} $members {
    if {![dict exists $target $name]} {
      dict set target $name $middle
    }
    set width [[$inst getMaster] getWidth]
    incr total_width $width
    set widest [expr {max($widest, $width)}]
  }
  set span_rows [expr {max(1, ([lindex $pin_ys end] - [lindex $pin_ys 0]) / $row_height)}]
  set strip [expr {max(2 * $widest, int(ceil(double($total_width) / $span_rows / $staging_fill)))}]

  # Rows fill from the macro's halo outward, each cell in the free row
  # nearest its pin.
  set macro_box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
  set edge [expr {$west ? [$macro_box xMin] - $halo : [$macro_box xMax] + $halo}]
  set used {}
  foreach entry [lsort -integer -index 1 [lmap {name y} $target {list $name $y}]] {
    lassign $entry name y
    set inst [dict get $members $name]
    set width [[$inst getMaster] getWidth]
    set home [expr {($y - [$core yMin]) / $row_height}]
    for {set step 0} {$step < 400} {incr step} {
      set row [expr {$home + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      set row_y [expr {[$core yMin] + $row * $row_height}]
      if {$row_y < [$core yMin] || $row_y + $row_height > [$core yMax]} {
        continue
      }
      set filled [expr {[dict exists $used $row] ? [dict get $used $row] : 0}]
      if {$filled + $width <= $strip} {
        break
      }
    }
    dict set used $row [expr {$filled + $width}]
    set x [expr {$west ? $edge - $filled - $width : $edge + $filled}]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend staged_cells $inst
  }
  puts [format "place: %s, %d staging cells in a strip %.2f um wide by the pins at x %.2f" $wrapper \
    [dict size $members] [expr {double($strip) / $dbu}] [expr {double($pin_x) / $dbu}]]
}

# GLOBAL PLACEMENT
# The scan enable reaches every flop and gets its own tree once the flops
# are placed, so the placer's timing repairs leave it alone.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $scan_enable_port]
foreach inst $staged_cells {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source flow/beluga_stm/scan_chains.tcl

# PORT BUFFERS
# buffer_ports passes over inputs held by case analysis, so the test
# controls get theirs by hand.
buffer_ports
foreach port [dict keys $test_controls] {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# REPAIR
# Synthesis leaves one tie cell for each constant, which would drive every
# tied pin of the block from one place.
repair_tie_fanout -separation $tie_separation $tie_low_pin
repair_tie_fanout -separation $tie_separation $tie_high_pin
estimate_parasitics -placement

# The resizer passes over nets that case analysis holds constant, and the
# test controls are constant in every mode, so their trees are repaired
# with the case analysis lifted.
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}
# Long wires get repeaters by length as well. Against extraction the
# placement estimate reads a long wire's slew about a third low, so the
# slew alone leaves stores far from their drivers on one weak cell.
set max_wire_length 60           ;# um
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
dict for {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
# The stage stops on an unconstrained endpoint, other than one that only a
# set_max_delay bounds, on a broken supply grid and on a cell whose supply
# pin is left open.
check_setup -verbose -unconstrained_endpoints > $reports/place_unconstrained.txt
set unconstrained {}
set report [open $reports/place_unconstrained.txt]
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend unconstrained $name
  }
}
close $report
if {[llength $unconstrained]} {
  error "place: [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: the $net grid is broken"
  }
}
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$iterm getName]
    }
  }
}
if {[llength $open_supplies]} {
  error "place: [llength $open_supplies] supply pins left open: [lrange $open_supplies 0 9]"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports/place_wns.txt
report_tns -max >> $reports/place_wns.txt
report_worst_slack -min >> $reports/place_wns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $reports/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_cell_usage -verbose -file $reports/place_cells.txt

save_stage 3_place
