# CLOCK PIN OFFSET
# The clk_axi pin may lead clk by up to axi_lead and lag it by up to axi_lag.
# A lead shortens clk to clk_axi paths and makes clk_axi to clk data early,
# and a lag does the reverse, so each crossing carries the offset on top of
# its own uncertainty. A constraint file that changes the hold uncertainty
# calls clock_offset_uncertainty again with its own figure.
set axi_lead 30
set axi_lag 30

proc clock_offset_uncertainty {setup hold} {
  global axi_lead axi_lag
  set core [get_clocks clk]
  set axi [get_clocks clk_axi]
  set_clock_uncertainty -setup [expr {$setup + $axi_lead}] -from $core -to $axi
  set_clock_uncertainty -hold [expr {$hold + $axi_lag}] -from $core -to $axi
  set_clock_uncertainty -setup [expr {$setup + $axi_lag}] -from $axi -to $core
  set_clock_uncertainty -hold [expr {$hold + $axi_lead}] -from $axi -to $core
}

clock_offset_uncertainty 33 5
