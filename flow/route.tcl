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
# The global route's guides are stored in the database. The first pass had
# 13,700 violations 40% through its first iteration, which was taking about
# 30 minutes, so the run is bounded at four iterations and what is left goes
# to the report.
set route_options {-output_drc build/flow/route_drc.rpt -droute_end_iter 4 -verbose 1}
detailed_route {*}$route_options

# ANTENNAS
# Diode repair needs another routing round and waits for a clean route; the
# check reports what is left.
check_antennas -report_file build/flow/antenna.rpt

# FILLER CELLS
# Plain fill only, since the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db build/flow/route.odb
