# PORT HOLD MARGIN
# Sign-off sets each input budget from the mean clock arrival at its own
# corner. With both corners loaded, the flow's reference pin arrives later
# at the fast corner than that mean, and two scan inputs that the flow read
# at +1.9 ps of hold missed by 7.7 ps at sign-off. Hold repair therefore
# sees every input port's earliest arrival port_hold_margin sooner.
set port_hold_margin 12          ;# ps
set held_ports [get_ports {rst_n axi_rst_n}]
set core_ports {}
set axi_ports {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $held_ports $port] >= 0} {
    continue
  } elseif {[string match s_axi_* [get_name $port]]} {
    lappend axi_ports $port
  } else {
    lappend core_ports $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_margin $core_ports
set_input_delay {*}[at_mean_arrival clk_axi] -min -$port_hold_margin $axi_ports
