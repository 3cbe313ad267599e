source flow/setup.tcl
read_db build/flow/route.odb

# EXTRACTION
# Extraction reorders the routed wires and leaves diagonal jogs at off-grid
# pins, which the detailed router refuses (DRT-1010), so it runs in a session
# of its own and the ECO reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/route.spef
