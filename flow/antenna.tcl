source flow/setup.tcl
read_db build/flow/eco4.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ANTENNAS
# A session of its own after the fourth ECO round: after an ECO's incremental
# global route, repair_antennas stopped with GRT-0232, and in a new session it
# places its diodes in two minutes. The router then continues on its own
# wires. On the fourth round's database repair_antennas found 593 violations
# and inserted 1,022 diodes; the route went from 13,942 violations to 47 in
# five iterations, 3 after the ninth and 1 after the seventeenth (one Metal5
# short, 58 minutes in all), and check_antennas then found 18 nets (flow-34).
# The sixth ECO round (flow/eco_sizing.tcl) follows it and routes the short's
# nets again (flow-36).
repair_antennas
set route_options {-output_drc build/flow/antenna_drc.rpt -droute_end_iter 20 -verbose 1}
detailed_route {*}$route_options
check_antennas -report_file build/flow/antenna.rpt

# FILLER CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db build/flow/antenna.odb
