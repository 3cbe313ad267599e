source flow/setup.tcl
read_db build/flow/floorplan.odb
read_sdc constraints/func.sdc
source flow/design_setup.tcl

# SCAN FLOPS
# Every flop becomes its scan twin before the power grid is built, because
# scan_replace fails on IHP once the grid exists. Chains are stitched by
# location after global placement.
set_dft_config -max_chains 16 -clock_mixing clock_mix
scan_replace

write_db build/flow/scan.odb
