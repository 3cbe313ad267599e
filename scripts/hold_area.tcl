# DATABASE
# HOLD_ODB names another database, such as one with a planted fault.
set odb_file build/flow/final.odb
if {[info exists ::env(HOLD_ODB)]} {
  set odb_file $::env(HOLD_ODB)
}
if {![file isfile $odb_file]} {
  puts "HOLD AREA FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The specification's limit on hold buffers, in percent of the cell area
set limit_pct 8.0

# CELL AREA
# Cells are counted as in the flow's report: fill, decap, pads and macros
# stay out. repair_timing -hold names every buffer it inserts hold<N>, and
# clock_tree_synthesis names its buffers clkbuf_*.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set clock_buffers 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isPad] || [$master getType] in {COVER COVER_BUMP}} continue
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
  } elseif {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}

# SUMMARY
puts [format "%-24s %s" database $odb_file]
puts [format "%-24s %.0f" cell_area_um2 $cell_area]
puts [format "%-24s %d" clock_tree_buffers $clock_buffers]
puts [format "%-24s %d" hold_buffers $hold_count]
puts [format "%-24s %.0f" hold_buffer_area_um2 $hold_area]
dict for {name count} $hold_masters {
  puts [format "  %-22s %d" $name $count]
}
if {$cell_area <= 0.0} {
  puts "HOLD AREA FAIL: the database holds no standard cells"
  exit 1
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-24s %.2f (limit %.1f)" hold_area_pct $hold_pct $limit_pct]

# A database from before clock tree synthesis has had no hold repair, so its
# figure of zero says nothing.
if {$clock_buffers == 0} {
  puts "HOLD AREA FAIL: no clock tree buffers, so the database predates hold repair"
  exit 1
}
if {$hold_count == 0} {
  puts "note: no hold buffers in a database with a clock tree"
}
if {$hold_pct >= $limit_pct} {
  puts [format "HOLD AREA FAIL: hold buffers are %.2f%% of the cell area" $hold_pct]
  exit 1
}
puts "HOLD AREA PASS"
