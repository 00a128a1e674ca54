# CLOCKS
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name clk_axi -period 2222 -waveform {0 1111} [get_ports clk_axi]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
# The ports get a fixed transition in place of the functional mode's
# BUFx4 driving cell, because write_timing_model adds a driving cell's delay
# into every arc, and the chip's own drivers are timed again at the top.
# 15 ps is about what that BUFx4 gives at the pins at TT (10 to 14 ps).
set_input_transition 15 [all_inputs]
set_load 4 [all_outputs]

# RESETS
# The reset pins reach only the first stage of their synchronizers, and
# either edge may be taken one cycle late, so they carry no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
