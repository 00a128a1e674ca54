set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the port that its clock comes from, through clock gates
# and buffers, so gated registers join their master's chains.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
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

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni $scan_clocks} {
    error "scan: [$inst getName] is clocked from '$source', outside $scan_clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list $x $y $inst]
}

# CHAIN COUNT BY DOMAIN
set total 0
dict for {clock members} $flops {
  incr total [llength $members]
}
set chain_counts {}
set remaining $scan_chains
foreach clock [lrange $scan_clocks 1 end] {
  if {[dict exists $flops $clock]} {
    set share [expr {max(1, round(double($scan_chains) * [llength [dict get $flops $clock]] / $total))}]
    dict set chain_counts $clock $share
    incr remaining -$share
  }
}
dict set chain_counts [lindex $scan_clocks 0] $remaining

# ORDER BY LOCATION
# Each domain is cut into upright strips of equal count. A chain climbs the
# west half of its strip and comes back down the east half, so both of its
# ends lie near the south edge where the scan ports are.
set chains {}
dict for {clock members} $flops {
  set count [dict get $chain_counts $clock]
  set members [lsort -integer -index 0 $members]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $part] / 2}]
    set up [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    set order {}
    foreach member [concat $up $down] {
      lappend order [lindex $member 2]
    }

    set mean_x 0
    foreach member $part {
      set mean_x [expr {$mean_x + [lindex $member 0]}]
    }
    lappend chains [list [expr {$mean_x / [llength $part]}] $clock $order]
  }
}
set chains [lsort -real -index 0 $chains]

# SYNCHRONIZERS
# A synchronizer's first stage may feed its second stage alone, so the
# chain takes it right before the second stage, whose scan input it then
# drives as well, and never ends on it.
proc chain_find {pattern} {
  for {set index 0} {$index < [llength $::chains]} {incr index} {
    set order [lindex $::chains $index 2]
    for {set position 0} {$position < [llength $order]} {incr position} {
      if {[string match $pattern [[lindex $order $position] getName]]} {
        return [list $index $position]
      }
    }
  }
  error "scan: no flop matches $pattern"
}
foreach {first second} $scan_synchronizers {
  lassign [chain_find $first] chain position
  set order [lindex $chains $chain 2]
  set stage [lindex $order $position]
  lset chains $chain 2 [lreplace $order $position $position]
  lassign [chain_find $second] chain position
  set order [lindex $chains $chain 2]
  lset chains $chain 2 [linsert $order $position $stage]
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  lassign $chain mean_x clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port pair for chain $index"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # scan_out is tied low in the RTL: take it off the tie.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "scan: chain %2d on %-7s %5d flops, from %s to %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}

# SCAN ENABLE TREE
# The enable is static in both modes, so a plain two-level tree serves: one
# buffer for the flops of each bin of a grid over the core, driven from
# the port through the repair that follows. The buffers are made in the
# database directly, which spares the timer a new estimate of the whole
# enable net after each one.
set core [$block getCoreArea]
lassign $scan_enable_bins columns rows
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
set enable_net [$block findNet $scan_enable_port]
set bins {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SE"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $bin_height))}]
  dict lappend bins "$column $row" [list $x $y $iterm]
}
set enable_master [[ord::get_db] findMaster $scan_enable_buffer]
dict for {bin members} $bins {
  lassign $bin column row
  set buffer [odb::dbInst_create $block $enable_master scan_enable_buffer_${column}_$row]
  set leaf [odb::dbNet_create $block scan_enable_${column}_$row]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member x y iterm
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $leaf
  set count [llength $members]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
}
puts "scan: enable tree with [dict size $bins] leaf buffers"
