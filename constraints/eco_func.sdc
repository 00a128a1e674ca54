source constraints/func.sdc

# SECOND STEPPING
# The base constraints are read unchanged and only the two figures of the
# second stepping are replaced. Clock paths keep their own 80 ps limit.
set_clock_uncertainty -hold 10 [all_clocks]
clock_offset_uncertainty 33 10
set_max_transition 90 [current_design]
