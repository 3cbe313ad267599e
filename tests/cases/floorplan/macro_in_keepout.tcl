# Moves the first deskew SRAM into the south-east keep-out of the placed
# design, for a run of the floorplan check that must fail.
read_db build/flow/place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - [$core dx] / 8}] [$core yMin]
    $inst setPlacementStatus LOCKED
    break
  }
}
write_db build/flow/macro_in_keepout.odb
