source flow/setup.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/design_setup.tcl

# ROUTING RESOURCES
# Signals and clocks use Metal2 to Metal5, under the grid's Metal5 straps and
# the top metals. Metal2 carries the cell pins' escapes, so it is derated most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
global_route -guide_file build/flow/route.guide -congestion_iterations 60 \
  -congestion_report_file build/flow/congestion.rpt -verbose
report_global_route -net_count 0 2>@1

# ANTENNAS
# Diodes go in after the global route, on the nets whose guides break the
# ratio, and the route is repaired around them.
repair_antennas -ratio_margin 30 -iterations 5
global_connect
check_placement -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db build/flow/grt.odb
