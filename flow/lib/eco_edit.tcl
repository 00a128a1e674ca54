# Shared steps of the ECO stages: loading a layout with its timing, holding
# the clock tree's wires while the router works, and finding the wire ends
# that make the detailed router stop on a pin (DRT-1231).

# LOAD
# A database, the Liberty of every corner, the ECO's constraints and, when
# given, an extraction for every corner.
proc eco_load {db_file sdc_file spef_file} {
  global platform_dir vt_flavors macro_masters
  read_db $db_file
  source $platform_dir/liberty_suppressions.tcl
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach liberty [platform_liberty $corner $vt_flavors $macro_masters] {
      read_liberty -corner $corner $liberty
    }
  }
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc_strict $sdc_file
  set_propagated_clock [all_clocks]
  if {$spef_file ne ""} {
    foreach corner {SS TT FF} {
      read_spef -corner $corner $spef_file
    }
  }
}

# CLOCK NETS
# The nets of the clock tree: every net typed CLOCK (the nets reached from
# the clock ports through buffers and gates), as net objects.
proc clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# The routed shapes of a wire as plain lists: {via VIA X Y} with the tech
# via object, {block_via VIA X Y} with a block's via, or
# {segment LAYER XMIN YMIN XMAX YMAX} with the layer object.
proc wire_shape_list {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
          lappend shapes [list block_via [$shape getVia] {*}[$shape getViaXY]]
        }
      } else {
        lappend shapes [list segment [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The operations of a wire in order, each a list: path LAYER TYPE,
# junction ID LAYER TYPE, point ID X Y, point_ext ID X Y EXT, via ID VIA,
# tech_via ID VIA, rect DX1 DY1 DX2 DY2 (a patch, relative to the point
# before it), iterm ITERM or bterm BTERM, with objects of the session. ID
# is the operation's index in the wire, to which a junction refers. Fails
# on an operation that it does not know (a short or a virtual wire).
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list point $id {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point_ext $id {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list via $id [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list tech_via $id [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder's rectangle has no Tcl form: its four offsets are the
      # wire's data from the operation's index on.
      set offsets {}
      for {set k 0} {$k < 4} {incr k} {
        lappend offsets [$wire getData [expr {$id + $k}]]
      }
      lappend ops [list rect {*}$offsets]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend ops [list iterm [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend ops [list bterm [$decoder getBTerm]]
    } else {
      error "wire_ops: [[$wire getNet] getName] has a wire operation $op that is not read"
    }
  }
  return $ops
}

# Writes the operations into the wire anew, every path of the given wire
# type (ROUTED or FIXED).
proc encode_wire_ops {wire ops type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  foreach op $ops {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path { $encoder newPath [lindex $args 0] $type }
      junction { $encoder newPath [dict get $ids [lindex $args 0]] $type }
      point - point_ext { dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      via { dict set ids [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      tech_via { dict set ids [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end
}

# The operations as text, without indices and wire types, objects by name:
# equal for two wires of the same metal.
proc wire_ops_text {ops} {
  set lines {}
  foreach op $ops {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path { lappend lines "path [[lindex $args 0] getName]" }
      junction { lappend lines "junction [[lindex $args 1] getName]" }
      point - point_ext { lappend lines "point [lrange $args 1 end]" }
      via - tech_via { lappend lines "via [[lindex $args 1] getName]" }
      rect { lappend lines "rect $args" }
      iterm { lappend lines "iterm [[lindex $args 0] getName]" }
      bterm { lappend lines "bterm [[lindex $args 0] getName]" }
    }
  }
  return $lines
}

# The routed shapes of a wire, one line each, sorted: a segment as its
# layer and rectangle, a via as its name and origin, a patch as its layer
# and rectangle.
proc wire_shapes {wire} {
  set lines {}
  foreach shape [wire_shape_list $wire] {
    lassign $shape kind object
    lappend lines "[expr {$kind eq "segment" ? "" : "via "}][$object getName] [lrange $shape 2 end]"
  }
  set layer ""
  set x 0
  set y 0
  foreach op [wire_ops $wire] {
    switch -- [lindex $op 0] {
      path { set layer [[lindex $op 1] getName] }
      junction { set layer [[lindex $op 2] getName] }
      point - point_ext { lassign [lrange $op 2 3] x y }
      rect {
        lassign [lrange $op 1 4] x1 y1 x2 y2
        lappend lines "patch $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
      }
    }
  }
  return [lsort $lines]
}

# Every clock net keeps its wires while the router runs: each clock net's
# wire is written again with every path FIXED. The router reads such a
# net as routed and fixed: it checks every rule of the new wires against
# its metal, patches and non-default spacing included, and never rips it
# up. Returns, by net name, the wire's operations.
proc hold_clock_wires {block} {
  set kept {}
  foreach net [clock_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # A clock net of two or more pins is routed in the base, so one
      # without a wire here has lost it in an earlier step.
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "clock net [$net getName] has lost its wire"
      }
      continue
    }
    set ops [wire_ops $wire]
    dict set kept [$net getName] $ops
    encode_wire_ops $wire $ops FIXED
  }
  return $kept
}

# The clock nets' wires are written back as ROUTED. Fails if a clock net
# lost its wire or if its wire differs from the one held.
proc release_clock_wires {block kept} {
  dict for {name ops} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "release_clock_wires: the clock net $name lost its wire"
    }
    if {[wire_ops_text [wire_ops $wire]] ne [wire_ops_text $ops]} {
      error "release_clock_wires: the wire of $name differs from the one held"
    }
    encode_wire_ops $wire $ops ROUTED
  }
  return [dict size $kept]
}

# WIRE ENDS ON A PIN'S METAL
# The detailed router cuts each wire where a worker's box ends, on the
# global-route cell grid. Where such a cut lies on an M2 pin shape (the
# scan enable of SDFH flops is a 1 um M2 bar) and the pin's access points
# all lie on the other side of the cut, a later worker whose box ends on
# that line takes the pin as a term of the net without an access point in
# its box and stops the route (DRT-1231). Returns the signal nets that have
# a wire end strictly inside an M2 pin shape of one of their own pins, on a
# line of the grid, by name, each with the pins.
proc pin_cut_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x [lsort -integer -unique [$grid getGridX]]
  set lines_y [lsort -integer -unique [$grid getGridY]]
  set m2 [[ord::get_db_tech] findLayer M2]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    # The net's own M2 pin shapes
    set bars {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer eq $m2} {
          lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$iterm getName]]
        }
      }
    }
    if {![llength $bars]} {
      continue
    }
    # The path points of the net's M2 wires: each segment's two ends
    $decoder begin [$net getWire]
    set layer ""
    set points {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      } elseif {($op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT) && $layer eq "M2"} {
        lappend points [lrange [$decoder getPoint] 0 1]
      }
    }
    foreach point [lsort -unique $points] {
      lassign $point x y
      foreach bar $bars {
        lassign $bar xl yl xh yh pin
        if {$x > $xl && $x < $xh && $y >= $yl && $y <= $yh && [lsearch -sorted -integer $lines_x $x] >= 0} {
          dict lappend found [$net getName] $pin
        } elseif {$y > $yl && $y < $yh && $x >= $xl && $x <= $xh && [lsearch -sorted -integer $lines_y $y] >= 0} {
          dict lappend found [$net getName] $pin
        }
      }
    }
  }
  return $found
}

# KEEP-OUT BESIDE THE CLOCK WIRES
# While the ECO's nets route, the nearest tracks (one or two) on either
# side of each clock wire of the given layers are blocked, so that no new
# wire runs alongside the tree's metal and adds to its coupling. A
# keep-out stops short of every shape that stays (wires, vias, straps,
# other keep-outs) and of the macros on their own layers. It is cut where
# such a shape comes closer than the spacing across the track, and around
# each end of a shape on the next track, which the line-end rules reach.
# The layers are a range {first last}. Runs and pieces shorter than
# min_run (database units) are left open. Returns the obstructions.
proc clock_keepouts {block layer_range {tracks 1} {min_run 500}} {
  set tech [ord::get_db_tech]
  set bin 4000
  lassign [lmap name $layer_range {[$tech findLayer $name] getRoutingLevel}] low high
  set rules {}
  set layer_names {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < $low || $level > $high} {
      continue
    }
    lappend layer_names [$layer getName]
    dict set rules [$layer getName] [list [expr {[$layer getDirection] eq "HORIZONTAL"}] \
      [$layer getWidth] [$layer getSpacing] [$layer getPitch]]
  }

  # Metal that stays, by layer, track and bin along the track, each
  # {along_lo along_hi across_lo across_hi}
  set kept {}
  set runs {}
  set via_boxes {}
  set add_kept {{name x1 y1 x2 y2} {
    upvar 1 rules rules kept kept bin bin
    lassign [dict get $rules $name] horizontal width spacing pitch
    if {$horizontal} {
      set shape [list $x1 $x2 $y1 $y2]
    } else {
      set shape [list $y1 $y2 $x1 $x2]
    }
    lassign $shape a1 a2 c1 c2
    set reach [expr {$spacing + $width}]
    for {set track [expr {($c1 - $reach) / $pitch}]} {$track <= ($c2 + $reach) / $pitch} {incr track} {
      for {set column [expr {$a1 / $bin}]} {$column <= $a2 / $bin} {incr column} {
        dict lappend kept "$name $track $column" $shape
      }
    }
  }}
  foreach net [$block getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shape_list $wire] {
        lassign $shape kind object
        if {$kind eq "segment"} {
          lassign $shape - layer x1 y1 x2 y2
          set name [$layer getName]
          if {[dict exists $rules $name]} {
            apply $add_kept $name $x1 $y1 $x2 $y2
            if {$clock} {
              lappend runs [list $name $x1 $y1 $x2 $y2]
            }
          }
          continue
        }
        lassign $shape - via x y
        if {![dict exists $via_boxes $via]} {
          set boxes {}
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [dict exists $rules [$layer getName]]} {
              lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          dict set via_boxes $via $boxes
        }
        foreach box [dict get $via_boxes $via] {
          lassign $box name x1 y1 x2 y2
          apply $add_kept $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach name $layers {
          if {[dict exists $rules $name]} {
            apply $add_kept $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
  }
  # A macro blocks the layers of its pins and obstructions.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set layers {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $rules [$layer getName]]} {
        dict set layers [$layer getName] 1
      }
    }
    set box [$inst getBBox]
    foreach name [dict keys $layers] {
      apply $add_kept $name [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
        [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]
    }
  }

  # KEEP-OUTS
  set die [$block getDieArea]
  set obstructions {}
  foreach run $runs {
    lassign $run name x1 y1 x2 y2
    lassign [dict get $rules $name] horizontal width spacing pitch
    if {$horizontal} {
      lassign [list $x1 $x2 $y1 $y2] a1 a2 c1 c2
      lassign [list [$die xMin] [$die xMax]] low high
    } else {
      lassign [list $y1 $y2 $x1 $x2] a1 a2 c1 c2
      lassign [list [$die yMin] [$die yMax]] low high
    }
    if {$a2 - $a1 < $min_run || $a2 - $a1 <= $c2 - $c1} {
      continue
    }
    set layer [$tech findLayer $name]
    set reach [expr {$spacing + $width}]
    set gap_along [expr {$pitch + $spacing}]
    set strips {}
    for {set track 1} {$track <= $tracks} {incr track} {
      set offset [expr {$track * $spacing + ($track - 1) * $width}]
      lappend strips [expr {$c2 + $offset}] [expr {$c2 + $offset + $width}] \
        [expr {$c1 - $offset - $width}] [expr {$c1 - $offset}]
    }
    foreach {s1 s2} $strips {
      set cuts {}
      for {set track [expr {($s1 - $reach) / $pitch}]} {$track <= ($s2 + $reach) / $pitch} {incr track} {
        for {set column [expr {$a1 / $bin - 1}]} {$column <= $a2 / $bin + 1} {incr column} {
          if {![dict exists $kept "$name $track $column"]} {
            continue
          }
          foreach shape [dict get $kept "$name $track $column"] {
            lassign $shape k1 k2 d1 d2
            set gap [expr {max($d1 - $s2, $s1 - $d2)}]
            if {$k2 + $gap_along <= $a1 || $k1 - $gap_along >= $a2 || $gap >= $reach} {
              continue
            }
            if {$gap < $spacing} {
              lappend cuts [list [expr {$k1 - $gap_along}] [expr {$k2 + $gap_along}]]
            } else {
              lappend cuts [list [expr {$k1 - $gap_along}] [expr {$k1 + $gap_along}]] \
                [list [expr {$k2 - $gap_along}] [expr {$k2 + $gap_along}]]
            }
          }
        }
      }
      set pieces {}
      set start [expr {max($a1, $low)}]
      set end [expr {min($a2, $high)}]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut k1 k2
        if {$k1 - $start >= $min_run} {
          lappend pieces [list $start [expr {min($k1, $end)}]]
        }
        set start [expr {max($start, $k2)}]
      }
      if {$end - $start >= $min_run} {
        lappend pieces [list $start $end]
      }
      foreach piece $pieces {
        lassign $piece p1 p2
        if {$p2 - $p1 < $min_run} {
          continue
        }
        if {$horizontal} {
          lappend obstructions [odb::dbObstruction_create $block $layer $p1 $s1 $p2 $s2]
          apply $add_kept $name $p1 $s1 $p2 $s2
        } else {
          lappend obstructions [odb::dbObstruction_create $block $layer $s1 $p1 $s2 $p2]
          apply $add_kept $name $s1 $p1 $s2 $p2
        }
      }
    }
  }
  return $obstructions
}

# The router's check of the layout with the keep-outs, in a session of its
# own, finds the keep-outs that still break a rule against metal that
# stays (line-end and corner rules at the ends of nearby wires); those
# keep-outs are removed. Returns the rest.
proc check_keepouts {block obstructions work} {
  write_db $work.odb
  exec env CHECK_DB=$work.odb CHECK_REPORT=$work.rpt \
    openroad -no_init -exit flow/beluga_stm/eco_check.tcl > $work.log 2>@1
  file delete $work.odb
  set report [open $work.rpt]
  set text [read $report]
  close $report
  set dbu [$block getDbUnitsPerMicron]
  set bin 4000
  set boxes {}
  set count 0
  foreach {-> sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {^violation type: .*\n\s*srcs:(.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
    incr count
    if {[string first obstruction $sources] < 0} {
      continue
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    lassign $box x1 y1 x2 y2
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
      for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
        dict lappend boxes "$layer $column $row" $box
      }
    }
  }
  if {$count != [regexp -all -line {^violation type:} $text]} {
    error "check_keepouts: $count of [regexp -all -line {^violation type:} $text] markers in $work.rpt read"
  }
  set left {}
  set removed 0
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set hit 0
    for {set column [expr {([$box xMin] - 1) / $bin}]} {$column <= ([$box xMax] + 1) / $bin && !$hit} {incr column} {
      for {set row [expr {([$box yMin] - 1) / $bin}]} {$row <= ([$box yMax] + 1) / $bin && !$hit} {incr row} {
        if {![dict exists $boxes "$layer $column $row"]} {
          continue
        }
        foreach marker [dict get $boxes "$layer $column $row"] {
          lassign $marker x1 y1 x2 y2
          if {$x1 <= [$box xMax] + 1 && $x2 >= [$box xMin] - 1 && $y1 <= [$box yMax] + 1 && $y2 >= [$box yMin] - 1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    } else {
      lappend left $obstruction
    }
  }
  puts "check_keepouts: $removed of [llength $obstructions] keep-outs removed for the markers in $work.rpt"
  return $left
}

# CELLS CLEAR OF THE CLOCK WIRES
# The router picks a pin's access via from the cell's own metal, blind to
# routed wires, so a cell with a signal pin under a held clock wire on M2
# gets its via into that wire and a short (run release-r10). Each given
# cell whose signal pins come within one M2 pitch of a clock shape on M2
# moves to the nearest place in its own row, or two or four rows up or
# down (same orientation), within max_sites either way, where its pins are
# clear of those shapes, with a site free beside each neighbour where
# there is room for that.
# Returns the names of the cells moved and of those left for want of a
# place, as a dict: moved, stuck.
proc clear_of_clock_wires {block insts {max_sites 40}} {
  set bin 2000
  set tech [ord::get_db_tech]
  set margin [[$tech findLayer M2] getPitch]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  # Clock metal on M2, wires and via ends, by bin
  set shapes {}
  foreach net [clock_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shape_list $wire] {
      set boxes {}
      if {[lindex $shape 0] eq "segment"} {
        lassign $shape - layer x1 y1 x2 y2
        lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2]
      } else {
        lassign $shape - via x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
      }
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {$layer ne "M2"} {
          continue
        }
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend shapes "$bx $by" [list $x1 $y1 $x2 $y2]
          }
        }
      }
    }
  }

  # Rows and the cells in them, by row bottom
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }

  # Whether the pins, moved by dx and dy, are clear of the clock metal
  set clear_at {{dx dy} {
    upvar 1 pins pins shapes shapes bin bin
    foreach pin $pins {
      lassign $pin x1 y1 x2 y2
      set x1 [expr {$x1 + $dx}]
      set x2 [expr {$x2 + $dx}]
      set y1 [expr {$y1 + $dy}]
      set y2 [expr {$y2 + $dy}]
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          if {![dict exists $shapes "$bx $by"]} {
            continue
          }
          foreach shape [dict get $shapes "$bx $by"] {
            lassign $shape sx1 sy1 sx2 sy2
            if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
              return 0
            }
          }
        }
      }
    }
    return 1
  }}

  set moved {}
  set stuck {}
  foreach inst $insts {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] in {M1 M2}} {
          lappend pins [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
            [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
        }
      }
    }
    if {[apply $clear_at 0 0]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set left [$box xMin]
    set row_y [$box yMin]
    set width [expr {[$box xMax] - $left}]
    set place ""
    foreach {pad dy} [concat {*}[lmap pad {1 0} {
        concat {*}[lmap rows_away {0 2 -2 4 -4} {list $pad [expr {$rows_away * $row_height}]}]}]] {
      set y [expr {$row_y + $dy}]
      if {![dict exists $rows $y]} {
        continue
      }
      set others [lsearch -all -inline -not -exact -index 2 [dict get $taken $y] $name]
      for {set step 1} {$step <= $max_sites && $place eq ""} {incr step} {
        foreach dx [list [expr {$step * $site}] [expr {-$step * $site}]] {
          set xl [expr {$left + $dx}]
          set xh [expr {$xl + $width}]
          set inside 0
          foreach span [dict get $rows $y] {
            if {[lindex $span 0] <= $xl && [lindex $span 1] >= $xh} {
              set inside 1
            }
          }
          if {!$inside} {
            continue
          }
          set free 1
          foreach other $others {
            if {[lindex $other 1] > $xl - $pad * $site && [lindex $other 0] < $xh + $pad * $site} {
              set free 0
              break
            }
          }
          if {$free && [apply $clear_at $dx $dy]} {
            set place [list $dx $dy]
            break
          }
        }
      }
      if {$place ne ""} {
        break
      }
    }
    if {$place eq ""} {
      lappend stuck $name
      continue
    }
    lassign $place dx dy
    dict set taken $row_y [lsearch -all -inline -not -exact -index 2 [dict get $taken $row_y] $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    dict lappend taken [expr {$row_y + $dy}] [list [expr {$left + $dx}] [expr {$left + $dx + $width}] $name]
    lappend moved $name
  }
  return [dict create moved $moved stuck $stuck]
}
