source flow/setup.tcl
read_db build/flow/grt.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/design_setup.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PAD TERMINALS
# Each port has one pin on its pad's edge and one on its bond pad, which
# touch. The detailed router takes one pin a port (DRT-0302), so the two
# become one rectangle.
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] < 2} {
    continue
  }
  set boxes {}
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set layer [lindex $boxes 0 0]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  set status [[lindex $pins 0] getPlacementStatus]
  foreach pin $pins {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
  $pin setPlacementStatus $status
}

# DETAILED ROUTE
# The first iteration left 50,696 violations, most of them shorts and spacing
# on Metal2 (flow-28), and took 26 minutes; the third to fifth took a few
# minutes each and left 37. The router stops by itself once clean; the bound
# of twenty iterations keeps a stubborn tile (the router's own later passes
# sat at 44 for an hour on the flow-28 route) from holding the run.
set route_options {-output_drc build/flow/route_drc.rpt -droute_end_iter 20 -verbose 1}
detailed_route {*}$route_options

# ANTENNAS
# Diodes go in on a clean route only, since each round costs another routing
# pass. At most two rounds are made and what is left goes to the report.
proc route_violations {} {
  set report [open build/flow/route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}
set antenna_rounds 0
if {[route_violations] == 0} {
  while {[check_antennas] && $antenna_rounds < 2} {
    repair_antennas
    detailed_route {*}$route_options
    incr antenna_rounds
  }
} else {
  puts "ANTENNA REPAIR skipped: [route_violations] routing violations"
}
check_antennas -report_file build/flow/antenna.rpt

# FILLER CELLS
# Plain fill only, since the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db build/flow/route.odb
