source flow/beluga_stm/setup.tcl
set_thread_count $num_threads
load_stage 3_place
read_sdc_strict $sdc_func
set_dont_use $layout_dont_use
set reports $build_dir/reports
file mkdir $reports

# CLOCK TREE SETTINGS
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 25
set clock_tree_options {}
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_pin_buffer BUFx24_ASAP7_75t_SL
set gate_trunk_buffer BUFx24_ASAP7_75t_SL
set gate_trunk_reach 0.5        ;# of the way from the register root to the gates
set gate_trunk_columns 3
set gate_trunk_rows 2
set clock_root_upsize BUFx24_ASAP7_75t_SL
set gate_feed_buffer BUFx12_ASAP7_75t_SL
set gate_feed_reach 0.5         ;# of the way from a trunk to its group of gates
set gate_group_size 8
set gate_group_cell 40.0         ;# um, side of the square that one feed buffer serves
set clock_wire_layer M5
set clock_pin_margin 5.0
set clock_pin_spacing 0.384      ;# eight M5 tracks to the next pin
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set branch_buffer BUFx4_ASAP7_75t_L
set branch_buffer_delay 25       ;# ps, first guess for one delay buffer at the slow corner
set branch_balance_tolerance 12  ;# ps
set branch_balance_rounds 4
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_delay 8        ;# ps, half a balance buffer at the slow corner
set clock_balance_step 25.0      ;# ps, first guess for one balance buffer
set clock_balance_fine_buffer BUFx2_ASAP7_75t_SL
set clock_balance_rounds 4
set clock_balance_lead 12        ;# ps, what routing takes off clk more than clk_axi
set loose_register_buffer BUFx4_ASAP7_75t_SL

source flow/beluga_stm/clock.tcl

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc_strict $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/beluga_stm/port_hold.tcl

# SCAN ORDER
# The chains are stitched again along the built tree, leaf by leaf, so
# that neighbours in a chain share a clock leaf before hold repair.
source flow/beluga_stm/scan_reorder.tcl
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_wns_before_repair.txt
report_tns -max >> $reports/cts_wns_before_repair.txt
report_worst_slack -min >> $reports/cts_wns_before_repair.txt

repair_timing -setup -repair_tns 100 -setup_margin 0

# Hold is repaired with the test controls free, so that the shift paths
# between neighbouring scan flops, which the functional constraints do not
# time, get their hold buffers too. About ten thousand paths miss hold
# after the tree, nearly all of them shift paths, so each ps of margin
# costs thousands of buffers. The margin stays small here and global
# routing repairs again on routed parasitics.
set cts_hold_margin 2            ;# ps
set hold_buffer_percent 30
foreach {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
foreach {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}

detailed_placement

# MIRRORING
# optimize_mirroring tries the cells in the order of the nets' addresses,
# and this session numbers the hold buffers differently from run to run,
# so the same layout took other orientations in runs release-r4 to
# release-r6. It runs in a process of its own on the layout as DEF, with
# the address layout fixed, and its orientations are copied back.
write_def $build_dir/4_cts_legal.def
exec setarch [exec uname -m] -R openroad -no_init -exit flow/beluga_stm/cts_mirror.tcl \
  > $build_dir/logs/cts_mirror.log 2>@1
set block [ord::get_db_block]
set orients [open $build_dir/4_cts_orients.txt]
while {[gets $orients line] >= 0} {
  lassign $line name orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: $name of the mirrored layout is not in the database"
  }
  if {[$inst getOrient] ne $orient} {
    $inst setLocationOrient $orient
  }
}
close $orients
file delete $build_dir/4_cts_legal.def
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
foreach clock {clk clk_axi} {
  foreach corner {slow fast} {
    puts [format "clock: %s mean arrival at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_worst_slack -max > $reports/cts_wns.txt
report_tns -max >> $reports/cts_wns.txt
report_worst_slack -min >> $reports/cts_wns.txt
report_tns -min >> $reports/cts_wns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_cell_usage -verbose -file $reports/cts_cells.txt
report_design_area

save_stage 4_cts
