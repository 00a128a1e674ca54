include = "signoff/beluga_stm_eco.limits.toml"
design = "design.json"
patience = 2
related_clocks = [["clk", "clk_axi"]]

[vars]
base = "build/beluga_stm"
eco = "build/beluga_stm_eco"

[files]
synth = "$base/synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco_shift.sdc"]

# The macros' places and orientations are held by the flow's own macro check.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the second stepping's hold and slew fixes are sizing and buffering on the base layout"

[[goal]]
figure = "touched_pct"
value = "(cells_added + cells_resized + cells_moved) * 100 / (placed_cells - cells_added + cells_removed)"
max = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both reset pins are asserted asynchronously and each passes a two-stage synchronizer in its own domain"

[[allow]]
what = "constant_output"
names = ["res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]", "tx_data[95]", "tx_data[96]", "tx_data[97]", "tx_data[98]", "tx_data[99]", "tx_data[100]", "tx_data[101]", "tx_data[102]", "tx_data[103]", "tx_data[104]", "tx_data[105]", "tx_data[106]", "tx_data[107]", "tx_data[108]", "tx_data[109]", "tx_data[110]", "tx_data[111]", "tx_data[112]", "tx_data[113]", "tx_data[114]", "tx_data[115]", "tx_data[116]", "tx_data[117]", "tx_data[118]", "tx_data[119]", "tx_data[120]", "tx_data[121]", "tx_data[122]", "tx_data[123]", "tx_data[124]", "tx_data[125]", "tx_data[126]", "tx_data[127]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the interface note gives the top bits of res_data and tx_data as zero, and the slave answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the interface note has the post's link field ignored on input and the header opcode unused, and no register has a writable bit above bit 7"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
