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
# only TopMetal2 crosses it. The TopMetal2 lines of the ring stand 5.0 um
# apart, as the kit's recommended rule TM2.bR asks beside a TopMetal2 line
# wider than 5.0 um over a run of more than 50 um. The TopMetal1 lines keep
# 4.0 um, so that the follow-pins' via stacks, and with them the routes from
# the pads, stay where they were.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {4.0 5.0} \
  -core_offsets 8.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAMs' VDD!, VDDARRAY! and VSS! pins are Metal4 bars across the short
# side of the macro. Over the landscape deskew SRAMs, whose bars run
# north-south, Metal5 straps cross them east-west along Metal5's own
# direction. The straps stay inside each macro, so the pin channels keep Metal5.
define_pdn_grid -name sram_landscape -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -orient {R0 R180 MX MY} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_landscape -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_landscape -layers {Metal4 Metal5}
add_pdn_connect -grid sram_landscape -layers {Metal5 TopMetal1}

# The portrait SRAMs' bars run east-west, and over the SRAMs Metal5 is the
# only routing layer left, so every strap that crosses the bars with vias
# leaves a column of via pads on Metal5 that horizontal routes can hardly pass
# (the global router gives such gcells no capacity). A grid of Metal5 straps
# every 24 um blocked every east-west route over the banks (3,568 global-route
# overflow, flow-23); TopMetal1 straps every 30 um with via stacks still left
# 1,192, and three stack columns a macro 621 (flow-26). The bars are therefore
# joined by TopMetal1 straps at the macro's two edges only: VDD over the
# periphery, where the VDD! bars lie (the 38.8 um next to the pin edge), and
# VDD and VSS side by side at the back edge, over the VDDARRAY! bars and the
# VSS! bars that run the full width. TopMetal1 joins the core's TopMetal2
# straps. R90 macros face their pins east, R270 macros west, so each
# orientation has its own offsets.
set sram_short 191.34
proc portrait_grid {name orient vdd_periphery back_pair} {
  define_pdn_grid -name $name -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient $orient \
    -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid $name -layer TopMetal1 -width 2.0 -nets VDD -offset $vdd_periphery \
    -pitch 400.0 -number_of_straps 1
  # One VSS and one VDD strap, 2 um apart (one set of a 400 um pattern).
  add_pdn_stripe -grid $name -layer TopMetal1 -width 2.0 -spacing 2.0 -offset $back_pair \
    -pitch 400.0 -number_of_straps 1
  add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
  add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
}
# Offsets count from the macro's west edge. R90: pins (and the periphery) east.
portrait_grid sram_r90 R90 [expr {$sram_short - 20.0}] 4.0
portrait_grid sram_r270 R270 18.0 [expr {$sram_short - 10.0}]

pdngen

write_db build/flow/pdn.odb
