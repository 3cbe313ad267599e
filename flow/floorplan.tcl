source flow/setup.tcl

read_verilog build/flow/synth.v
link_design aalborg_fmt
read_sdc constraints/func.sdc
source flow/design_setup.tcl

# SYNTHESIS BUFFERS
# ABC's buffer trees are dropped here and rebuilt by repair_design after placement.
remove_buffers

# CORE AND DIE
# Utilisation is (cells + macros) / (core area - keep-out), and the keep-out is
# the south-east square of side W/4, so the core side W follows from the target.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation 0.54
set keepout_share [expr {1.0 / 16.0}]
set core_side [expr {sqrt(($cell_area + $macro_area) / ($utilisation * (1.0 - $keepout_share)))}]

# The core side and origin snap up to 30.24 um, a whole number of sites
# (0.48 um) and of rows (3.78 um), which keeps the core square and its
# utilisation between 52.7 and 54 %. Between the pad ring (bond pad, seal ring
# offset and pad cell, 320 um) and the core there is a 73 um margin for the
# core ring and the pad connections.
set snap 30.24
set core_side [expr {ceil($core_side / $snap) * $snap}]
set core_origin [expr {13 * $snap}]
set die_side [expr {$core_side + 2 * $core_origin}]
set core_end [expr {$core_origin + $core_side}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_origin $core_origin $core_end $core_end]
# The check of the floorplan reads the cell area that sized the core.
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
puts [format "FLOORPLAN core %.2f um, die %.2f um, cells %.0f um2, macros %.0f um2" \
  $core_side $die_side $cell_area $macro_area]

# TRACKS
# Metal1 to Metal5 on the cells' own grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pad_ring.tcl
source flow/macro_place.tcl

write_db build/flow/floorplan.odb
