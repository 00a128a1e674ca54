source flow/beluga_stm/setup.tcl
set database [setting PLACED_DB $build_dir/3_place.odb]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SETTINGS
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  lassign $layers bottom top
  if {$top ne "M7" || [string range $bottom 1 end] < 1 || [string range $bottom 1 end] > 7} {
    fail "$kind layers $bottom to $top, expected within M1 to M7 up to M7"
  }
}
if {$pin_layer_horizontal ne "M4" || $pin_layer_vertical ne "M5"} {
  fail "pin layers $pin_layer_horizontal/$pin_layer_vertical lie outside the signal layers"
}
if {$core_utilization != 0.53 || $core_aspect != 1.3} {
  fail "outline settings: utilization $core_utilization, aspect $core_aspect"
}
if {$scan_chains != 16} {
  fail "$scan_chains scan chains set, expected 16"
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set core_width [um [expr {$core_right - $core_left}]]
set core_height [um [expr {$core_top - $core_bottom}]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.3) > 0.02} {
  fail [format "core aspect %.3f, expected 1.3" $aspect]
}

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.1f x %.1f um, cells %.0f um2, taps %.0f um2, macros %.0f um2, placed utilization %.1f%%" \
  $core_width $core_height $cell_area $tap_area $macro_area $utilization]

# The 53% sizes the outline: cells of the scan netlist, taps and macros
# over the core, as the floorplan stage leaves them. Placement repair adds
# to the cells, so the placed figure above is reported without a limit.
set floorplan_db [setting FLOORPLAN_DB $build_dir/2_floorplan.odb]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set floorplan_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set floorplan_area [expr {$floorplan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_utilization [expr {100.0 * $floorplan_area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
puts [format "floorplan utilization %.1f%% (%.0f um2 of cells, taps and macros)" $floorplan_utilization $floorplan_area]
if {abs($floorplan_utilization - 53.0) > 1.0} {
  fail [format "floorplan utilization %.1f%% lies outside 53%% +/- 1" $floorplan_utilization]
}

# MACROS
set expected {
  *u_pool_hi*     MY north
  *u_pool_lo*     R0 north
  *u_cnt_value*   MY north
  *u_cnt_thresh*  R0 north
  *u_cnt_list*    R0 north
  *u_spill_lo*    MY south
  *u_spill_hi*    R0 south
  *u_unexp_bank0* MY south
  *u_unexp_bank1* R0 south
}
set halo [expr {round($macro_halo * $dbu)}]
set m4_offset 12
set m4_pitch 48
foreach {pattern orientation edge} $expected {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], expected $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < $core_left || [$box xMax] > $core_right || [$box yMin] < $core_bottom || [$box yMax] > $core_top} {
    fail "$name lies outside the core"
  }
  if {$edge eq "south" && [$box yMin] != $core_bottom} {
    fail "$name is not flush with the south edge"
  }
  if {$edge eq "north" && ![string match *u_cnt_list* $name] && [$box yMax] != $core_top} {
    fail "$name is not flush with the north edge"
  }
  # Neither R0 nor MY flips the macro upright, so each pin keeps its
  # height above the macro's lower edge.
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$mterm getBBox]
    set y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($y - $m4_offset) % $m4_pitch != 0} {
      fail "$name/[$mterm getName] is off the M4 tracks"
      break
    }
  }
}

# Overlaps, corridors and keep-outs
foreach upper $macros {
  set a [$upper getBBox]
  foreach lower $macros {
    if {$upper eq $lower} {
      continue
    }
    set b [$lower getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      fail "[$upper getName] overlaps [$lower getName]"
    }
    set gap [um [expr {[$a yMin] - [$b yMax]}]]
    if {$overlap_x > 0 && $gap > $stack_gap + 0.01 && $gap < $corridor_min} {
      fail [format "corridor of %.1f um between %s and %s" $gap [$upper getName] [$lower getName]]
    }
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
        [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside a macro halo"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 4} {
  fail "$soft soft blockages at channel mouths, expected 4"
}

# PIN SIDES
set sides {
  west  {hdr_* res_*}
  north {cmd_* cnt_*}
  east  {tx_*}
  south {s_axi_* clk clk_axi rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$side eq "" || ![llength $boxes]} {
    fail "port $name has no side or no pin"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west  { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}] }
  }
  if {!$ok} {
    fail "port $name is not on the $side edge in [expr {$side in {west east} ? "M4" : "M5"}] (on $layer)"
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN, across
# any buffers that repair put on the way, to its scan_out port.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set chained 0
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      set end [$load getName]
      break
    }
    set previous $last
    set last [$load getInst]
    if {$previous ne ""} {
      dict for {first second} $scan_synchronizers {
        if {[string match $first [$previous getName]] && ![string match $second [$last getName]]} {
          fail "chain $chain: [$previous getName] feeds the scan input of [$last getName]"
        }
      }
    }
    incr length
    dict set domains [clock_source [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm QN] getNet]
    if {$length > $flops} {
      fail "chain $chain loops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end'"
  }
  if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ni $scan_clocks} {
    fail "chain $chain crosses domains: [dict keys $domains]"
  }
  dict for {first second} $scan_synchronizers {
    if {$last ne "" && [string match $first [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  puts "chain $chain: $length flops on [dict keys $domains]"
  incr chained $length
  incr chain
}
if {$chain != $scan_chains} {
  fail "$chain chains found, expected $scan_chains"
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops are on a chain"
}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set source [[$inst findITerm SE] getNet]
    while {$source ne "NULL" && ![llength [$source getBTerms]]} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set source "NULL"
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq "NULL" || [[lindex [$source getBTerms] 0] getName] ne $scan_enable_port} {
      fail "[$inst getName]/SE does not come from $scan_enable_port"
      break
    }
  }
}

# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
