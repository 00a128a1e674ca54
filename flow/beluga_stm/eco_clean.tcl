source flow/beluga_stm/setup.tcl
source flow/lib/layout_edit.tcl
source flow/lib/eco_edit.tcl
set_thread_count $num_threads
set eco_dir [setting ECO_DIR build/beluga_stm_eco]
set reports $eco_dir/reports
set prefix "eco clean"

# ROUTER MARKERS AFTER THE ROUNDS
# Each round's route can end with markers. Every signal net named in
# a marker loses its wires and is routed again, global and detailed, a few
# times over, while the clock tree's wires are held as in the rounds. The
# result is 5_clean.odb, written ahead of extraction, which drops the
# router's patches, and its extraction. A round without markers passes
# through unchanged but for the fill.
set clean_passes 3

eco_load $eco_dir/5_route.odb constraints/eco_func.sdc ""
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# The markers of router reports, each a list: type, layer, box in
# database units, the clock nets and the other nets that it names. A net
# that is gone is left out, with a line. Fails on a marker that it cannot
# read.
proc read_markers {files block} {
  set text ""
  foreach file $files {
    set report [open $file]
    append text [read $report]
    close $report
  }
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  foreach {-> type sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
    set clocks {}
    set signals {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "eco clean: net $name of a marker is gone"
      } elseif {[$net getSigType] eq "CLOCK"} {
        lappend clocks $net
      } else {
        lappend signals $net
      }
    }
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend markers [list $type $layer $box $clocks $signals]
  }
  set count [regexp -all -line {^violation type:} $text]
  if {$count != [llength $markers]} {
    error "eco clean: [llength $markers] of $count markers in $files read"
  }
  return $markers
}

# The signal nets named in a router report's markers, by name. The clock
# nets hold their wires; a marker that names only clock nets stops the
# stage.
proc marker_nets {files block} {
  set nets {}
  foreach marker [read_markers $files $block] {
    lassign $marker type layer box clocks signals
    if {![llength $signals]} {
      error "eco clean: a marker names only the clock nets [lmap net $clocks {$net getName}]"
    }
    foreach net $signals {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# Of the given markers (as read_markers gives them), each between a held
# clock wire and a signal net that the router could not clear: a cell of
# that net near the marker (not a clock sink, not fixed) may have its pin
# under the clock wire. Each such cell moves clear of the clock wires, and
# the nets on its pins are routed again. Returns the nets.
proc shift_from_clock_markers {markers block} {
  set cells {}
  foreach marker $markers {
    lassign $marker type layer box clocks signals
    lassign $box x1 y1 x2 y2
    if {![llength $clocks] || ![llength $signals]} {
      continue
    }
    foreach net $signals {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set ib [$inst getBBox]
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [$ib xMax] < $x1 - 300
            || [$ib xMin] > $x2 + 300 || [$ib yMax] < $y1 - 300 || [$ib yMin] > $y2 + 300} {
          continue
        }
        set sink 0
        foreach it [$inst getITerms] {
          if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} {
            set sink 1
          }
        }
        if {!$sink} {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  set result [clear_of_clock_wires $block [dict values $cells]]
  foreach name [dict get $result stuck] {
    puts "eco clean: no place clear of the clock wires near $name"
  }
  set nets {}
  foreach name [dict get $result moved] {
    puts "eco clean: $name moved off the clock wires"
    foreach it [[$block findInst $name] getITerms] {
      if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "SIGNAL"} {
        dict set nets [[$it getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# REROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
# The markers of every round: a round's route does not look again at the
# earlier rounds' markers away from its own nets.
set markers [list $reports/eco_1_drt.rpt $reports/eco_2_drt.rpt $reports/eco_3_drt.rpt]
set stops {}
for {set pass 1} {$pass <= $clean_passes} {incr pass} {
  set names [marker_nets $markers $block]
  if {![llength $names]} {
    break
  }
  set names [lsort -unique [concat $names [shift_from_clock_markers [read_markers $markers $block] $block]]]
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
  set clock_keepouts [check_keepouts $block [clock_keepouts $block $eco_keepout_layers $eco_keepout_tracks] \
    $reports/eco_clean_${pass}_keepouts]
  set kept [hold_clock_wires $block]
  lappend stops {*}[route_edited $block $markers "$prefix pass $pass" 3]
  release_clock_wires $block $kept
  foreach keepout $clock_keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
# CLEARANCE TO THE HELD CLOCK WIRES
# The router's own check on the whole layout, in a session of its own
# (eco_check.tcl), finds each marker between a clock net and a signal net
# that the routes left; those signal nets are routed again with the clock
# wires held, a few times over, until none is left. A short there is a
# held clock wire over a pin that the router reached under it without a
# marker of its own (run eco-r5): that cell moves off the wire first. The
# signal nets of the markers that the last route left go with them. With
# the clock wires held as fixed wires of their own nets, the router keeps
# every rule from them, and the check is the proof of that on the written
# layout. The check runs on two route-cell sizes, and a marker counts
# when both report it, since the checker's false markers lie along the
# edges of its tiles.
set clearance_passes 3
set check_gcells {2.43 3.0}

# The markers between a clock net and a signal net that every report
# names, as read_markers gives them
proc clock_signal_markers {files block} {
  set reports {}
  foreach file $files {
    set markers {}
    foreach marker [read_markers [list $file] $block] {
      lassign $marker type layer box clocks signals
      if {[llength $clocks] && [llength $signals]} {
        dict set markers [list $type $layer $box [lsort [lmap net [concat $clocks $signals] {$net getName}]]] $marker
      }
    }
    lappend reports $markers
  }
  set found {}
  dict for {key marker} [lindex $reports 0] {
    set everywhere 1
    foreach markers [lrange $reports 1 end] {
      if {![dict exists $markers $key]} {
        set everywhere 0
      }
    }
    if {$everywhere} {
      lappend found $marker
    }
  }
  return $found
}

# An obstruction on a layer over a marker's box, at least 2 units a side
proc keep_out {block layer x1 y1 x2 y2} {
  if {$x2 - $x1 < 2} {
    set x1 [expr {$x1 - 1}]
    set x2 [expr {$x2 + 1}]
  }
  if {$y2 - $y1 < 2} {
    set y1 [expr {$y1 - 1}]
    set y2 [expr {$y2 + 1}]
  }
  return [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
}
set clearance_left ""
for {set pass 1} {$pass <= $clearance_passes + 1} {incr pass} {
  set checks {}
  write_db $eco_dir/clean_check.odb
  foreach gcell $check_gcells {
    set check $reports/eco_clean_clearance_${pass}_$gcell.rpt
    exec env CHECK_DB=$eco_dir/clean_check.odb CHECK_REPORT=$check CHECK_GCELL=$gcell \
      openroad -no_init -exit flow/beluga_stm/eco_check.tcl > $reports/eco_clean_clearance_${pass}_$gcell.log 2>@1
    lappend checks $check
  }
  file delete $eco_dir/clean_check.odb
  set found [clock_signal_markers $checks $block]
  # The markers that the last route left between signal nets
  set leftover [marker_nets $markers $block]
  puts "$prefix: clearance check $pass, [llength $found] markers between a clock net and a signal net,\
    [llength $leftover] nets in the markers of $markers"
  set clearance_left [llength $found]
  if {(![llength $found] && ![llength $leftover]) || $pass > $clearance_passes} {
    break
  }
  set names {}
  foreach name $leftover {
    dict set names $name 1
  }
  foreach marker $found {
    lassign $marker type layer box clocks signals
    puts "$prefix: $type on $layer at $box between [[lindex $clocks 0] getName] and [join [lmap net $signals {$net getName}] {, }]"
    foreach net $signals {
      dict set names [$net getName] 1
    }
  }
  # A held clock wire over a pin of the signal net, or close beside it,
  # leaves the router no clean access to it (in run release-r10 a marker
  # box kept out of turned a spacing marker at a pin into a short); that
  # cell moves off the wire.
  foreach name [shift_from_clock_markers $found $block] {
    dict set names $name 1
  }
  global_route -start_incremental
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_clean_clearance_${pass}_congestion.rpt
  set markers $reports/eco_clean_clearance_${pass}_drt.rpt

  # Any other marker (corner spacing, end-of-line keep-out) is one that
  # the router does not see against a held clock wire while it routes: in
  # run release-r5 the rerouted net came back to the same corner three
  # times, without the patch that the base's route had put there. The net
  # keeps out of the marker's box, an obstruction on its layer during the
  # detailed route, removed after it. The obstructions are made after the
  # global route, since that route rips up the clock wires under them.
  set keepouts {}
  foreach marker $found {
    lassign $marker type layer box
    if {$type in {Short {Cut Short}}} {
      continue
    }
    lappend keepouts [keep_out $block $layer {*}$box]
  }
  set clock_keepouts [check_keepouts $block [clock_keepouts $block $eco_keepout_layers $eco_keepout_tracks] \
    $reports/eco_clean_clearance_${pass}_keepouts]
  set kept [hold_clock_wires $block]
  lappend stops {*}[route_edited $block $markers "$prefix clearance $pass" 3]
  release_clock_wires $block $kept
  foreach keepout [concat $keepouts $clock_keepouts] {
    odb::dbObstruction_destroy $keepout
  }
  puts "$prefix: clearance $pass kept the rerouted nets out of [llength $keepouts] marker boxes"
}
if {$clearance_left} {
  puts "$prefix: $clearance_left markers between a clock net and a signal net are left"
}

set left [llength [marker_nets $markers $block]]
puts "$prefix: $left nets in the markers of $markers, [llength $stops] stops on a pin without access point"
place_fill $vt_flavors
# The nets left open are listed, and the layout is kept for a look.
if {![design_is_routed -verbose]} {
  write_db $eco_dir/5_clean_open.odb
  error "$prefix: unrouted nets remain, layout in 5_clean_open.odb"
}

# EXTRACTION
write_db $eco_dir/5_clean.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/5_clean.spef

