source flow/setup.tcl
read_db build/flow/scan.odb
source flow/design_setup.tcl

# SUPPLY NETS
# The pads' own supply pins were joined with the pad ring at the floorplan.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits in the margin between core and pads and takes the five VDD and
# five VSS pads. TopMetal1 runs north-south and TopMetal2 east-west over the
# whole core. The keep-out's obstructions stop every layer below TopMetal2, so
# only TopMetal2 crosses it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
  -core_offsets 8.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAMs' VDD!, VDDARRAY! and VSS! pins are Metal4 bars across the short
# side of the macro. Metal5 straps cross them: north-south over the portrait
# banks (whose bars run east-west) and east-west over the landscape deskew
# SRAMs. The straps stay inside each macro, so the pin channels keep Metal5.
define_pdn_grid -name sram_landscape -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -orient {R0 R180 MX MY} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_landscape -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_landscape -layers {Metal4 Metal5}
add_pdn_connect -grid sram_landscape -layers {Metal5 TopMetal1}

# pdngen runs straps along a layer's preferred direction, which is east-west
# on Metal5. The portrait grid's straps are made while Metal5 is marked
# north-south, and the mark is restored before the grid is built.
set metal5 [[ord::get_db_tech] findLayer Metal5]
$metal5 setDirection VERTICAL
define_pdn_grid -name sram_portrait -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_portrait -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_portrait -layers {Metal4 Metal5}
add_pdn_connect -grid sram_portrait -layers {Metal5 TopMetal2}
$metal5 setDirection HORIZONTAL

pdngen

write_db build/flow/pdn.odb
