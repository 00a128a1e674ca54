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

# The routed shapes of a wire, one line each, sorted: a segment as its
# layer and rectangle, a via as its name and origin.
proc wire_shapes {wire} {
  set lines {}
  foreach shape [wire_shape_list $wire] {
    lassign $shape kind object
    lappend lines "[expr {$kind eq "segment" ? "" : "via "}][$object getName] [lrange $shape 2 end]"
  }
  return [lsort $lines]
}

# Every clock net keeps its wires while the router runs: a copy of each
# wire is kept aside, the net is made special and its shapes become special
# wires, which the router treats as fixed metal and never rips up. Its
# global-route guides go, since the router stops on guides of a net that
# it does not route (DRT-0218), and its instance pins are disconnected for
# the route, since the router crashes writing access points of a special
# net's instance pins (in dbITerm::setAccessPoint); the pins' metal stays
# an obstacle. The clock ports stay connected: the router crashes on a
# port without a net. Returns, by net name, the kept copy, its shapes and
# the instance pins.
proc hold_clock_wires {block} {
  set kept {}
  foreach net [clock_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set kept [$net getName] [list $copy [wire_shapes $wire]]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shape_list $wire] {
      if {[lindex $shape 0] eq "block_via"} {
        error "hold_clock_wires: [$net getName] has a block via, which a special wire cannot hold"
      } elseif {[lindex $shape 0] eq "via"} {
        lassign $shape -> via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape -> layer xl yl xh yh
        odb::dbSBox_create $special $layer $xl $yl $xh $yh NONE
      }
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    dict lappend kept [$net getName] $iterms
    $net setSpecial
  }
  return $kept
}

# The clock nets get their kept wires back and lose their special wires.
# Fails if the router wrote a wire on one of them, or if a restored wire
# differs from the one kept.
proc release_clock_wires {block kept} {
  # Appending from a kept copy, which belongs to no net, warns each time.
  suppress_message ODB 62
  dict for {name entry} $kept {
    lassign $entry copy shapes iterms
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      error "release_clock_wires: the router wrote a wire on the clock net $name"
    }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    if {[wire_shapes $wire] ne $shapes} {
      error "release_clock_wires: the wire of $name differs from the one kept"
    }
    odb::dbWire_destroy $copy
  }
  unsuppress_message ODB 62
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
