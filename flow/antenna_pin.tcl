source flow/setup.tcl
source flow/clock_tree.tcl
# ANTENNA DIODE AT THE PIN
# ECO_IN is the routed database of the stage before; ECO_OUT names this stage.
#
# The antenna round skips a gate with a diode of its net within DIODE_REACH.
# On the level-codeword RTL's margin stage one net stayed over the ratio with
# such a diode (net32883, 824 against 200 on Metal2 at an a21oi input): the
# route joins the diode above Metal2, so it does not count for the gate.
# Here every input pin of a failing net gets a diode of its own at the pin,
# near diodes or not, and only those nets are routed again.
set in build/flow/$::env(ECO_IN)
set out build/flow/$::env(ECO_OUT)
set label [string toupper $::env(ECO_OUT)]
read_db $in.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "no sg13g2_antennanp in the libraries" }

# FAILING NETS
# check_antennas counts them; each signal net is then asked on its own, and the
# two counts must agree, so that no failing net is missed by the loop.
check_antennas -report_file ${out}_before.rpt
set count [ant::antenna_violation_count]
set failing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[ant::check_net_violation [$net getName]]} { lappend failing $net }
}
puts "$label BEFORE $count nets over the ratio, [llength $failing] found net by net"
if {$count != [llength $failing]} { error "check_antennas counts $count nets, the net-by-net check [llength $failing]" }
if {$count == 0} {
  puts "$label AFTER 0 nets over the ratio"
  write_db $out.odb
  exit
}


proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers

set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }
global_route -start_incremental

# DIODES
set added 0
set index 0
foreach net $failing {
  set diodes {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master} {
      lappend diodes [pin_location $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend gates $iterm
    }
  }
  set new 0
  foreach iterm $gates {
    lassign [pin_location $iterm] x y
    while {[$block findInst "antenna_pin_$index"] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $diode_master "antenna_pin_$index"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes [list $x $y]
    incr new
    incr added
    puts "$label DIODE [$diode getName] at [pin_name $iterm] on [$net getName]"
  }
}
puts "$label DIODES $added on [llength $failing] nets"
global_connect

# LEGALISATION: every cell that was there stays.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES OF CHANGED NETS
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != [llength [$net getITerms]]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label NETS [dict size $nets]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt
puts "$label AFTER [ant::antenna_violation_count] nets over the ratio"

write_db $out.odb
