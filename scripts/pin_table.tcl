source flow/beluga_stm/setup.tcl

set database [setting PIN_DB $build_dir/6_final.odb]
set table_file [setting PIN_TABLE $build_dir/reports/pin_table.rst]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# SIGNAL PINS
# Bits of one bus on one edge make a row, in bit order, with the position
# along the edge of the first and last bit (x on north and south, y on
# west and east, from the die's lower left corner).
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along $x
  } else {
    set edge north
    set along $x
  }
  set name [$bterm getName]
  set bus $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  dict lappend rows [list $edge $bus [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]] [list $bit $along]
}

set order {west 0 north 1 east 2 south 3}
set keys [lsort -command {apply {{a b} {
  set first [expr {[dict get $::order [lindex $a 0]] - [dict get $::order [lindex $b 0]]}]
  if {$first != 0} {
    return $first
  }
  return [string compare [lindex $a 1] [lindex $b 1]]
}}} [dict keys $rows]]

set out [open $table_file w]
puts $out ".. list-table::\n   :header-rows: 1\n"
puts $out "   * - edge\n     - port\n     - dir\n     - bits\n     - layer\n     - first bit (um)\n     - last bit (um)"
foreach key $keys {
  lassign $key edge bus layer direction
  set bits [lsort -integer -index 0 [dict get $rows $key]]
  set count [llength $bits]
  set label [expr {$count > 1 ? "``$bus\[[lindex $bits end 0]:[lindex $bits 0 0]\]``" : "``$bus``"}]
  puts $out "   * - $edge\n     - $label\n     - $direction\n     - $count\n     - $layer"
  puts $out "     - [microns [lindex $bits 0 1]]\n     - [microns [lindex $bits end 1]]"
}

# SUPPLY PINS
puts $out "\n.. list-table::\n   :header-rows: 1\n"
puts $out "   * - supply\n     - layer\n     - straps\n     - width (um)\n     - first strap (um)\n     - last strap (um)"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend straps [[$box getTechLayer] getName] $box
    }
  }
  dict for {layer boxes} $straps {
    set centers {}
    foreach box $boxes {
      if {[$box getDX] < [$box getDY]} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
        set width [$box getDX]
      } else {
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [$box getDY]
      }
    }
    set centers [lsort -integer $centers]
    puts $out "   * - [$bterm getName]\n     - $layer\n     - [llength $boxes]\n     - [microns $width]"
    puts $out "     - [microns [lindex $centers 0]]\n     - [microns [lindex $centers end]]"
  }
}
close $out
puts "pin_table: [llength $keys] rows from $database in $table_file"
