source flow/setup.tcl
read_db build/flow/eco.odb

# FINAL VIEWS
# The database, DEF and netlist are written before any parasitic extraction,
# which would drop the router's patches.
write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog build/flow/final.v
write_verilog -include_pwr_gnd build/flow/final_pg.v
