# Narrows every VDD strap on TopMetal1 and TopMetal2 inside the core ring to a
# tenth of its width, for a run of the IR drop check that must fail. The vias
# stay, so the grid stays connected and only its resistance rises.
read_db build/flow/final.odb
set block [ord::get_db_block]
set net [$block findNet VDD]
set ring {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
      lappend ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set ring_x1 [tcl::mathfunc::min {*}[lmap box $ring {lindex $box 0}]]
set ring_y1 [tcl::mathfunc::min {*}[lmap box $ring {lindex $box 1}]]
set ring_x2 [tcl::mathfunc::max {*}[lmap box $ring {lindex $box 2}]]
set ring_y2 [tcl::mathfunc::max {*}[lmap box $ring {lindex $box 3}]]
set narrowed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
    set layer [$box getTechLayer]
    if {[$layer getName] ni {TopMetal1 TopMetal2}} continue
    if {[$box xMin] < $ring_x1 || [$box xMax] > $ring_x2 || [$box yMin] < $ring_y1 || [$box yMax] > $ring_y2} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x2 - $x1 < $y2 - $y1} {
      set middle [expr {($x1 + $x2) / 2}]
      set half [expr {($x2 - $x1) / 20}]
      set x1 [expr {$middle - $half}]
      set x2 [expr {$middle + $half}]
    } else {
      set middle [expr {($y1 + $y2) / 2}]
      set half [expr {($y2 - $y1) / 20}]
      set y1 [expr {$middle - $half}]
      set y2 [expr {$middle + $half}]
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    odb::dbSBox_destroy $box
    incr narrowed
  }
}
puts "narrowed $narrowed straps"
write_db build/flow/narrow_straps.odb
