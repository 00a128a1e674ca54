source flow/beluga_stm/setup.tcl
set_thread_count $num_threads
load_stage 4_cts
set ::clock_tree_built 1
read_sdc_strict $sdc_func
set_propagated_clock [all_clocks]
source flow/beluga_stm/port_hold.tcl
set_dont_use $layout_dont_use
set reports $build_dir/reports
set block [ord::get_db_block]

# GLOBAL ROUTE SETTINGS
set route_adjustment 0.25        ;# the platform's own figure for M2 to M7
set route_slack_allowance 30     ;# ps of setup that detailed routing may still meet
set route_hold_margin 10         ;# ps, against the extracted parasitics of the finished layout
set route_slew_margin 20         ;# percent, for detours in detailed routing

# ROUTING LAYERS
# Signals stay on M1 to M7 (M1 only for pin access), so M8 and M9 carry
# the supply straps alone. The clock tree keeps to M4 and above.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_wns_before_repair.txt
report_tns -max >> $reports/grt_wns_before_repair.txt
report_worst_slack -min >> $reports/grt_wns_before_repair.txt

# REPAIR ON ROUTED PARASITICS
# Slew repair goes first, so that the setup repair sees its buffers. Run
# after the setup repair, it put two slew buffers in series on the enable
# tree of res_data, and the stage went from -8.5 ps of setup to -30.8 ps
# (run release-r12). The test controls are lifted for the slew repair too,
# since the resizer passes over the scan-enable tree while case analysis
# holds it.
global_route -start_incremental
foreach {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
foreach {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -repair_tns 100
foreach {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 30
foreach {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
global_connect

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check can only
# come out empty. It runs to show that nothing else reports.
check_antennas -report_file $reports/grt_antennas.txt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_wns.txt
report_tns -max >> $reports/grt_wns.txt
report_worst_slack -min >> $reports/grt_wns.txt
report_tns -min >> $reports/grt_wns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_clock_skew > $reports/grt_skew.txt
report_cell_usage -verbose -file $reports/grt_cells.txt
report_design_area
save_stage 5_1_grt

# GATE TO DETAILED ROUTING
# Detailed routing is the longest step and is started only on a global
# route without overflow and with setup close to met. Global routing
# without -allow_congestion stops on overflow by itself (GRT-0118), so
# reaching this point means none is left.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "global route: no overflow, worst setup slack %.1f ps" $worst]
if {$worst < -$route_slack_allowance} {
  error "global route: setup slack below -$route_slack_allowance ps"
}
