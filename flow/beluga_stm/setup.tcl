source flow/lib/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DESIGN
set design_name beluga_stm
set build_dir [setting BUILD_DIR build/beluga_stm]
set rtl_files [setting RTL_FILES {}]
set window_depth [setting WINDOW_DEPTH {}]
set num_threads [setting NUM_THREADS 8]
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# LIBRARIES
# LVT first: synthesis maps flops from it and the clock tree buffers with it.
set vt_flavors {L R SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# SYNTHESIS
set synth_period_ps 1111
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# SCAN
set scan_chains 16
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_clocks {clk clk_axi}
set scan_enable_port scan_en
# Reset synchronizers, first stage then second: a chain takes the first
# stage right before the second, so that stage feeds nothing else.
set scan_synchronizers {u_rst_core.stage1* u_rst_core.stage2* u_rst_axi.stage1* u_rst_axi.stage2*}

# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.3
set core_margin 2.16
set site_name asap7sc7p5t
set macro_halo 1.08
set macro_channel 21.6
set macro_pair_gap 1.296
set corridor_min 20.0
# Stacked macros stand one row and track step apart (2.16 um), a gap that
# their two halos keep free of cells; a wider gap must be a corridor.
set stack_gap 2.16
set east_room 5.4                ;# TX queue behind the counter pair
set channel_mouth_depth 6.48
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# The ECO keeps its nets off the nearest track beside the clock wires on
# these layers, the leaf wires' M3 included. A second track took 0.3 ps
# more off clk's insertion in the first round (345.5 ps against 345.8 ps
# on a 345.1 ps base), and it closes four tracks along every clock wire
# to the ECO's nets, which then route round them.
set eco_keepout_layers {M3 M7}
set eco_keepout_tracks 1

# POWER
set rail_width 0.018
set rail_pitch 0.54

# PLACEMENT
set place_density 0.62
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*}
# Flops keep their size through placement: resizing one makes the resizer
# estimate the whole clock and scan-enable nets again, seconds each time.
set place_dont_use {SDFHx2* SDFHx3* SDFHx4* SDFL*}
set scan_enable_bins {24 18}
set test_controls {scan_en 0 test_mode 0}    ;# as the functional constraints hold them
set tie_low_pin TIELOx1_ASAP7_75t_L/L
set tie_high_pin TIEHIx1_ASAP7_75t_L/H
set tie_separation 5
set slew_margin 10
set cap_margin 10
set scan_enable_buffer BUFx4_ASAP7_75t_L

