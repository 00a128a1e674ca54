kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.12
max_delay_ns = 1.111

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cmd_*", "cnt_*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["res_*", "tx_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 3.5
fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_window_gbps"
min = 800

[[goal]]
figure = "die_area_um2"
min = 35400
max = 37200

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.27
max = 1.33
