# CLOCKS
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
# clk_axi is the divide-by-two of clk made outside the block, with its rising
# edges on every other rising edge of clk. Both start at zero, so every path
# between them is timed as an ordinary single-period path.
create_clock -name clk_axi -period 2222 -waveform {0 1111} [get_ports clk_axi]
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
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes every reset through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival clk_axi]

# RX HEADERS AND RESULTS
set_input_delay {*}$core_clock -max 500 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports {hdr_ready res_valid res_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {hdr_ready res_valid res_data[*]}]
set_input_delay {*}$core_clock -max 555 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]

# COMMANDS AND COUNTER UPDATES
set_input_delay {*}$core_clock -max 555 [get_ports {cmd_valid cmd_data[*] cnt_valid cnt_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cmd_valid cmd_data[*] cnt_valid cnt_data[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports {cmd_ready cnt_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {cmd_ready cnt_ready}]

# TX SENDS
set_output_delay {*}$core_clock -max 445 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {tx_valid tx_data[*]}]
set_input_delay {*}$core_clock -max 555 [get_ports tx_ready]
set_input_delay {*}$core_clock -min 0 [get_ports tx_ready]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 1100 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1100 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 555 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and axi_rst_n are asserted asynchronously and reach only the first
# stage of their synchronizers. The bound keeps the pin-to-stage wire short.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The synchronizer's first stage may miss either edge by one cycle, so
# the raw pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
