source flow/setup.tcl
read_db build/flow/grt.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/design_setup.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# DETAILED ROUTE
# The global route's guides are stored in the database. Twenty iterations
# bound the run where the global route left overflow over the SRAMs.
set route_options {-bottom_routing_layer Metal2 -top_routing_layer Metal5
  -output_drc build/flow/route_drc.rpt -droute_end_iter 20 -verbose 1}
detailed_route {*}$route_options

# ANTENNAS
# Diodes found missing on the real wires go in with one more routing round.
if {[repair_antennas -ratio_margin 10]} {
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file build/flow/antenna.rpt

# FILLER CELLS
# Plain fill only, since the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db build/flow/route.odb
