# Shared steps of the stages that edit a routed layout: the route repair
# and the ECO rounds.

# Master and location of every instance, by name
proc cell_snapshot {block} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Cells added, resized, moved and removed since the snapshot, and the
# signal and clock nets on the first three kinds, as a dict: added,
# resized, moved, removed, nets (name to net).
proc cell_changes {block before} {
  set added 0
  set resized 0
  set moved 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } else {
      lassign [dict get $before $name] master location
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {$location ne [$inst getLocation]} {
        incr moved
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
  return [dict create added $added resized $resized moved $moved removed $removed nets $nets]
}

# Plain filler cells only. Decap cells placed after routing carry M1
# shapes that can break spacing to the finished wires. Each flavor's rows
# take that flavor's fillers.
proc place_fill {flavors} {
  set fill_cells {}
  foreach flavor $flavors {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# Detailed routing of an edited layout. Should the router stop on a pin
# without an access point (DRT-1231), that pin's net loses its wires and
# the route starts again. The router's messages are kept, since the error
# itself does not name the pin. Returns the pins it stopped on.
proc route_edited {block drc_report prefix attempts} {
  set stops {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return $stops
    }
    if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    # The router names the pin as the database does, with its escapes.
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error "$message at $pin_name"
    }
    puts "$prefix: DRT-1231 at $pin_name, rerouting [[$iterm getNet] getName]"
    lappend stops $pin_name
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
}
