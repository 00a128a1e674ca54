source flow/beluga_stm/setup.tcl
set_thread_count $num_threads
source $platform_dir/liberty_suppressions.tcl
source flow/beluga_stm/views_corner.tcl

set step [setting CHECK_STEP lef]
set source_dir [setting VIEW_SOURCE $build_dir]
set view_dir [setting VIEW_OUT build/views/base]
set work_dir [setting CHECK_WORK $view_dir/checks]
file mkdir $work_dir
set failures 0

# A model figure may differ from the layout's by at most this much (ps).
# It covers the wire between a port's driver and its pin, which the model
# charges to its load table rather than to the arc.
set tolerance 3.0
# write_timing_model keeps one clock to output, the longest, so the model
# has no shortest one. The layout's shortest may lie this fraction below
# it, and the top derates the block's arcs early by as much for hold.
set early_allowance 0.06

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {name} {
  if {$::failures} {
    puts "$name: FAIL, $::failures faults"
    exit 1
  }
  puts "$name: PASS"
}

# PORT FIGURES
# Every data input is launched at a clock edge with no delay, and every
# output is captured with none. The worst path of each port then gives the
# figures that a Liberty model holds: setup = data arrival - capture clock
# latency + setup time, hold = latency - arrival + hold time, and clock to
# output = arrival. The same measurement runs on the layout and on the
# model, one line a port, check, clock and edge.
proc port_figures {file} {
  set out [open $file w]
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk clk_axi}} {
      lappend inputs $port
    }
  }

  # Launch and capture on one clock, so every arrival counts from time zero
  foreach clock {clk clk_axi} {
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
              continue
            }
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            if {$side eq "max"} {
              set check setup
              set value [expr {$arrival - $latency + $margin}]
            } else {
              set check hold
              set value [expr {$latency - $arrival + $margin}]
            }
            puts $out [format "%s\t%s\t%s\t%s\t%.2f" [get_full_name $port] $check $clock $edge $value]
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs

    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side] {
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            puts $out [format "%s\toutput_%s\t%s\t%s\t%.2f" [get_full_name $port] $side $clock $edge $arrival]
          }
        }
      }
    }
    unset_output_delay -clock $clock [all_outputs]
  }
  close $out
}

proc read_figures {file} {
  set figures {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[llength [split $line \t]] != 5} {
      error "$file: unreadable line '$line'"
    }
    lassign [split $line \t] port kind clock edge value
    dict set figures "$port $kind $clock $edge" $value
  }
  close $in
  return $figures
}

# LEF AGAINST THE DATABASE
# The abstract is read as the top reads it, and its outline and every pin
# shape must equal the routed block's, in database units.
proc box_list {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

if {$step eq "lef"} {
  set lef [setting CHECK_LEF $view_dir/lef/$design_name.lef]
  read_db $source_dir/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  read_lef -library $lef
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $design_name]
    if {$found ne "NULL" && $found ne ""} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "lef: $lef has no macro $design_name"
    finish lef
  }

  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "lef: the die does not start at the origin"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail [format "lef: size %.3f x %.3f um, database %.3f x %.3f um" \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
      [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }

  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
      fail "lef: pin $name is missing"
      continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      fail "lef: pin $name is [$mterm getIoType] [$mterm getSigType], database [$bterm getIoType] [$bterm getSigType]"
    }
    set block_boxes {}
    foreach bpin [$bterm getBPins] {
      lappend block_boxes {*}[$bpin getBoxes]
    }
    set lef_boxes {}
    foreach mpin [$mterm getMPins] {
      lappend lef_boxes {*}[$mpin getGeometry]
    }
    if {[box_list $block_boxes] ne [box_list $lef_boxes]} {
      fail "lef: pin $name shapes [lrange [box_list $lef_boxes] 0 1], database [lrange [box_list $block_boxes] 0 1]"
    }
    incr checked
  }
  if {!$checked} {
    fail "lef: the database has no pins"
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    fail "lef: [llength [$master getMTerms]] pins, database [llength [$block getBTerms]]"
  }
  puts [format "lef: %d pins, %.3f x %.3f um" $checked \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  finish lef
}

# LAYOUT TIMING
# The routed layout at one corner, with the views' constraints and the
# corner's SPEF, as the model was written.
if {[regexp {^flat_(SS|TT|FF)$} $step -> corner]} {
  load_routed_corner $corner $source_dir/6_final.odb $view_dir/spef/${design_name}_$corner.spef
  read_sdc_strict constraints/views.sdc
  source /opt/signoff/sdc.tcl
  foreach clock {clk clk_axi} {
    puts [format "flat %s: %s mean arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
  }
  port_figures $work_dir/flat_$corner.tsv
  puts "flat $corner: [dict size [read_figures $work_dir/flat_$corner.tsv]] figures"
}

# MODEL TIMING
# The model is linked under a one-instance top as chip integration links
# it, with the tech LEF and the block's abstract, and measured the same way.
if {[regexp {^model_(SS|TT|FF)$} $step -> corner]} {
  set liberty [setting CHECK_LIB $view_dir/lib/${design_name}_$corner.lib]
  set wrapper $work_dir/views_top.v
  set netlist [open $view_dir/verilog/$design_name.v]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7|fakeram)} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $names]} {
    error "no port declarations in $view_dir/verilog/$design_name.v"
  }
  set out [open $wrapper w]
  puts $out "module views_top ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $design_name u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out

  read_lef [lindex [platform_lef {} {}] 0]
  read_lef $view_dir/lef/$design_name.lef
  read_liberty $liberty
  read_verilog $wrapper
  link_design views_top
  read_sdc_strict constraints/views.sdc
  port_figures $work_dir/model_$corner.tsv

  set flat [read_figures [setting CHECK_FLAT $work_dir/flat_$corner.tsv]]
  set model [read_figures $work_dir/model_$corner.tsv]
  if {![dict size $flat]} {
    fail "lib $corner: the layout's timing gave no figure"
  }
  set worst 0.0
  set worst_early 0.0
  dict for {key value} $flat {
    if {![dict exists $model $key]} {
      fail "lib $corner: $key is in the layout's timing and missing from the model"
      continue
    }
    set figure [dict get $model $key]
    if {[lindex $key 1] eq "output_min"} {
      set early [expr {($figure - $value) / $figure}]
      set worst_early [expr {max($worst_early, $early)}]
      if {$early > $early_allowance || $value > $figure + $tolerance} {
        fail [format "lib %s: %s model %.2f ps, layout %.2f ps" $corner $key $figure $value]
      }
      continue
    }
    set difference [expr {$figure - $value}]
    set worst [expr {max($worst, abs($difference))}]
    if {abs($difference) > $tolerance} {
      fail [format "lib %s: %s model %.2f ps, layout %.2f ps" $corner $key $figure $value]
    }
  }
  dict for {key value} $model {
    if {![dict exists $flat $key]} {
      fail "lib $corner: $key is in the model and not in the layout's timing"
    }
  }
  puts [format "lib %s: %d figures, worst difference %.2f ps against %.1f ps" $corner [dict size $flat] $worst $tolerance]
  puts [format "lib %s: shortest clock to output up to %.1f%% below the model against %.0f%%" \
    $corner [expr {100 * $worst_early}] [expr {100 * $early_allowance}]]
  finish "lib $corner"
}
