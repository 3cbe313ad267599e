source flow/setup.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/design_setup.tcl

# ROUTING RESOURCES
# Signals and clocks use Metal2 to Metal5, under the grid's Metal5 straps and
# the top metals. Metal2 carries the cell pins' escapes, so it is derated most.
# At 0.55, 0.40 and 0.15 the overflow had not cleared after an hour.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# GLOBAL ROUTE
# The overflow that remains lies over the SRAMs, whose obstructions leave only
# Metal5, crossed by the macro grid's straps. It is left to the detailed router
# and the figure is kept in the log.
global_route -guide_file build/flow/route.guide -congestion_iterations 10 -allow_congestion \
  -congestion_report_file build/flow/congestion.rpt -verbose

# ANTENNAS
# Antennas are repaired on the detailed routes (flow/route.tcl). Repair here,
# with five rounds of incremental global routing, ran past 20 minutes.

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db build/flow/grt.odb
