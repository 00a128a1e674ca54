# The site of a pin on which the detailed router stopped (DRT-1231), as a
# picture: the pin's shapes, the wires of its net and of every other net
# nearby on M1 to M3, the pin's access points as the database holds them,
# and the lines of the global-route grid. Environment: SITE_DB, SITE_PIN
# (instance/terminal as the router names it), SITE_TSV, SITE_PNG.
source flow/lib/eco_edit.tcl
read_db $::env(SITE_DB)
set block [ord::get_db_block]
set iterm [$block findITerm $::env(SITE_PIN)]
if {$iterm eq "NULL"} {
  error "pin_site: no pin $::env(SITE_PIN)"
}
set net [$iterm getNet]
set inst [$iterm getInst]
set box [$inst getBBox]
set margin 1000
set x0 [expr {[$box xMin] - $margin}]
set y0 [expr {[$box yMin] - $margin / 2}]
set x1 [expr {[$box xMax] + $margin}]
set y1 [expr {[$box yMax] + $margin / 2}]
set out [open $::env(SITE_TSV) w]
puts $out "window\t-\t$x0\t$y0\t$x1\t$y1"
proc inside {xl yl xh yh} {
  expr {$xh >= $::x0 && $xl <= $::x1 && $yh >= $::y0 && $yl <= $::y1}
}
# Cells in the window
foreach other [$block getInsts] {
  set b [$other getBBox]
  if {[inside [$b xMin] [$b yMin] [$b xMax] [$b yMax]] && ![string match FILL* [[$other getMaster] getName]]} {
    puts $out "cell\t-\t[$b xMin]\t[$b yMin]\t[$b xMax]\t[$b yMax]"
  }
}
# The pin's own shapes
foreach geometry [$iterm getGeometries] {
  lassign $geometry layer rect
  puts $out "pin_[$layer getName]\t-\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
}
# Wires: the pin's net apart from the others
foreach other [$block getNets] {
  set wire [$other getWire]
  if {$wire eq "NULL" || [$other getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set kind [expr {$other eq $net ? "net" : "other"}]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      continue
    }
    lassign $shape layer xl yl xh yh
    if {$layer in {M1 M2 M3} && [inside $xl $yl $xh $yh]} {
      puts $out "${kind}_$layer\t-\t$xl\t$yl\t$xh\t$yh"
    }
  }
}
# The pin's preferred access points from the last route, held relative to
# the instance's lower left corner with its orientation applied
lassign [$inst getLocation] ox oy
foreach ap [$iterm getPrefAccessPoints] {
  lassign [$ap getPoint] px py
  set x [expr {$ox + $px}]
  set y [expr {$oy + $py}]
  puts $out "access\t[[$ap getLayer] getName]\t[expr {$x - 9}]\t[expr {$y - 9}]\t[expr {$x + 9}]\t[expr {$y + 9}]"
}
# Lines of the global-route grid
set grid [$block getGCellGrid]
set lines [$grid getGridX]
set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
foreach x $lines {
  if {$x >= $x0 && $x <= $x1} {
    puts $out "line_x\t[expr {($x / $step) % 7}]\t$x\t$y0\t$x\t$y1"
  }
}
close $out
set title "[string map {\\ {}} $::env(SITE_PIN)] in [file tail [file dirname $::env(SITE_DB)]]/[file tail $::env(SITE_DB)]"
exec $::env(PYTHON_EXE) [file dirname [info script]]/pin_site.py $::env(SITE_TSV) $::env(SITE_PNG) $title
