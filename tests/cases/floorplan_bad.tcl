# Deliberate test bug: a placed database with faults that the floorplan
# check must find. The spill's tall macro is mirrored, so its pins face
# away from its channel, and hdr_valid is moved to the north edge. The
# floorplan copy carries 2,000 more flops than the scan netlist, which
# lifts its utilization by about two points.
source flow/beluga_stm/setup.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_spill_hi* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
place_pin -pin_name hdr_valid -layer M5 -location [list 20.0 [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

write_db $build_dir/floorplan_bad.odb

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/2_floorplan.odb
set floorplan_block [[$floorplan getChip] getBlock]
set flop [$floorplan findMaster SDFHx1_ASAP7_75t_L]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $floorplan_block $flop extra_flop_$index
}
odb::write_db $floorplan $build_dir/floorplan_bad_2.odb
