source flow/beluga_stm/setup.tcl
set database [setting CHECK_DB $build_dir/6_final.odb]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# CELL CENSUS
# Placed cells are counted as sign-off counts them, without taps, fill and
# decap. Hold buffers are the instances that the resizer's hold repair
# named hold*.
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
if {$cells == 0} {
  fail "no placed cells in $database"
  exit 1
}

# UTILIZATION
# Reported only: the floorplan check holds the outline to its 53%.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $tap_area $macro_area $core_area $utilization]

# THRESHOLD VOLTAGE MIX
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells %d of %d, %.1f%% (limit 28%%)" $slvt $cells $slvt_share]
if {$slvt_share > 28.0} {
  fail [format "SLVT share %.1f%% over 28%%" $slvt_share]
}

# HOLD BUFFERS
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area (limit 8%%)" $hold_buffers $hold_area $hold_share]
if {$hold_share >= 8.0} {
  fail [format "hold buffers take %.2f%% of cell area, not under 8%%" $hold_share]
}

if {$failures} {
  exit 1
}
puts "PASS: cell mix and hold buffers"
