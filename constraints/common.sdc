# PROPAGATION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ELECTRICAL LIMITS
set_max_fanout 8 [current_design]

# BOARD
set_load 5.0 [all_outputs]
set_input_transition 1.0 [all_inputs]
