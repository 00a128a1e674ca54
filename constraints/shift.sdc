# CLOCKS
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
# Shift runs both clocks at the tester's rate from one edge, so paths
# between them are timed as ordinary single-period paths.
create_clock -name clk_axi -period 10000 -waveform {0 5000} [get_ports clk_axi]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
source constraints/clock_offset.sdc

# TRANSITIONS
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram models have a typical view only, so they carry twice the
# on-chip variation of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes the raw reset pins past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival clk_axi]

# CORE PORTS
set core_inputs [get_ports {hdr_valid hdr_data[*] res_ready cmd_valid cmd_data[*] cnt_valid cnt_data[*]
                            tx_ready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {hdr_ready res_valid res_data[*] cmd_ready cnt_ready tx_valid tx_data[*]
                             scan_out[*]}]
set_input_delay {*}$core_clock -max 2500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 2500 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 2500 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# RESETS
# The raw reset pins are asserted asynchronously. In shift mode they pass the
# synchronizer bypass to each unit's reset register, and the bound keeps that
# spread within one functional core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Reset is held steady through shift, so the raw pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
