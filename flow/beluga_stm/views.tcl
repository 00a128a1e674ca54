source flow/beluga_stm/setup.tcl
set_thread_count $num_threads
source $platform_dir/liberty_suppressions.tcl
source flow/beluga_stm/views_corner.tcl

set source_dir [setting VIEW_SOURCE $build_dir]
set out_dir [setting VIEW_OUT build/views/base]
set step [setting VIEW_STEP abstract]

# ABSTRACT
if {$step eq "abstract"} {
  read_db $source_dir/6_final.odb
  file mkdir $out_dir/lef
  write_abstract_lef -bloat_occupied_layers $out_dir/lef/$design_name.lef
}

# TIMING MODEL
# One corner a session: with several loaded, write_timing_model gives every
# corner's model the slow corner's clock-to-output.
if {[regexp {^model_(SS|TT|FF)$} $step -> corner]} {
  load_routed_corner $corner $source_dir/6_final.odb $out_dir/spef/${design_name}_$corner.spef
  read_sdc_strict constraints/views.sdc
  file mkdir $out_dir/lib
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $out_dir/lib/${design_name}_$corner.lib
}

# CONSTRAINTS BY MODE
# The mode's SDC is read on the routed layout at SS and written back with
# every port budget resolved against the built tree.
if {[regexp {^sdc_(func|shift)$} $step -> mode]} {
  load_routed_corner SS $source_dir/6_final.odb $out_dir/spef/${design_name}_SS.spef
  set ::clock_tree_built 1
  read_sdc_strict [setting VIEW_SDC constraints/$mode.sdc]
  file mkdir $out_dir/sdc
  write_sdc -no_timestamp $out_dir/sdc/${design_name}_$mode.sdc
}
