source flow/setup.tcl
read_db build/flow/pdn.odb
read_sdc constraints/func.sdc
source flow/design_setup.tcl

# ROUTING LAYERS
# Signals and clocks stay on Metal2 to Metal5, which the placer's congestion
# estimate uses too.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GLOBAL PLACEMENT
# Cells spread to a local density of 0.65, which leaves room for the repair
# buffers and the clock tree.
global_placement -density 0.65 -timing_driven -routability_driven

# SCAN CHAINS
# Chains are stitched by location on the globally placed cells, before
# repair and legalisation.
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
# Buffers from the repair join the supply nets before legalisation.
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db build/flow/place.odb
write_verilog build/flow/place.v
