source flow/setup.tcl
read_db build/flow/place.odb
read_sdc constraints/flow.sdc
source flow/design_setup.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CLOCK CELLS
# Clock gates and clock multiplexers are kept as placed. Repair would
# otherwise clone a gate along its enable path and split its tree.
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1" *u_cell]
puts "CLOCK CELLS [llength $clock_cells]"
set_dont_touch $clock_cells

# SCAN ENABLE
# With scan_en free, repair buffers its net to every scan flop.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# SETUP REPAIR WITH IDEAL CLOCKS
# Data paths and the reset trees are repaired before the tree, where moves are
# cheap, with a margin for the clock skew still to come.
repair_timing -setup -setup_margin 0.2 -sequence "unbuffer,sizeup,swap,buffer" -verbose
report_worst_slack -max -digits 3
unset_dont_touch $clock_cells

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight. Buffers every 250 um keep a group's tree to about eight levels; at
# 100 um it took fifteen and 3 ns.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -apply_ndr none -repair_clock_nets -balance_levels
global_connect
detailed_placement

# ELECTRICAL REPAIR
# Moves in the tree's legalisation can stretch data nets, so slew and
# capacitance are repaired before timing.
estimate_parasitics -placement
repair_design

# PROPAGATED CLOCKS
# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.1
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db build/flow/cts.odb
