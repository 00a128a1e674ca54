# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2 feed the rows, M5 and M6 spread the current over
# the core, and M7 joins them to the M8 and M9 straps that carry the
# block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 3.24
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.32
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# pdngen's default V6 and V7 arrays stand closer than the deck's cut
# spacing (45 nm), and its V8 arrays break the wide-metal rules, so each
# gets an explicit pitch. A via stack from M6 straight to M9 would leave
# M7 landings wider than the layer allows, so M7 has straps of its own.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# The fakeram supply pins are M4 bars across the whole macro, reached from
# the M5 straps that pass over it.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen
