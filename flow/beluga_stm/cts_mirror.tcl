source flow/beluga_stm/setup.tcl
foreach lef [platform_lef $vt_flavors $macro_masters] {
  read_lef $lef
}
read_def $build_dir/4_cts_legal.def
optimize_mirroring

set orients [open $build_dir/4_cts_orients.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $orients [list [$inst getName] [$inst getOrient]]
}
close $orients
