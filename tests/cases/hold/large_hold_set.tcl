# Adds delay cells named as the hold repair names its buffers to the routed
# design, an eighth of its cell area, for a run of the hold area check that
# must fail.
read_db build/flow/final.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isCore] && ![string match sg13g2_fill* [$cell getName]] && ![string match sg13g2_decap* [$cell getName]]} {
    set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
}
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil($cell_area / 8.0 / $area))}]
for {set i 0} {$i < $count} {incr i} {
  if {[odb::dbInst_create $block $master hold[expr {9000000 + $i}]] eq "NULL"} {
    error "instance hold[expr {9000000 + $i}] exists already"
  }
}
puts "planted $count sg13g2_dlygate4sd3_1 cells"
write_db build/flow/large_hold_set.odb
