# The router's design-rule check of a whole layout, in a session of its
# own: a session that has routed with the clock nets special keeps the
# router's view of them and misses the markers at their wires.
# Environment: CHECK_DB, CHECK_REPORT, NUM_THREADS and, when the route
# cells are to be set, CHECK_GCELL (um).
source flow/beluga_stm/setup.tcl
set_thread_count $num_threads
read_db $::env(CHECK_DB)

# The checker works in tiles of global-route cells and reports false
# markers along the tiles' edges, so each check runs on a cell size of its
# own and the caller keeps the markers that two sizes both report.
if {[info exists ::env(CHECK_GCELL)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {round($::env(CHECK_GCELL) * [$block getDbUnitsPerMicron])}]
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}
drt::check_drc -output_file $::env(CHECK_REPORT)
