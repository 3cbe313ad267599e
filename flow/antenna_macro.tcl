source flow/setup.tcl
source flow/clock_tree.tcl
# DIODES AT THE SRAM EDGES
# ECO_IN is the routed database of the stage before; ECO_OUT names this stage.
#
# OpenROAD's abstract of an SRAM gives its input pins a gate area and a little
# metal, but the GDS joins each pin to more of the macro's own wiring (up to
# about 41% of the ratio allowed), and the gates that an SRAM output drives see
# that wiring too. check_antennas passed on the flow-47 database, where a
# stricter copy of the kit's antenna deck (make antenna-strict), which counts a
# diode or driver only from the metal that joins it, reads two such nets over
# 200 on the GDS (read-bank SRAM 0 A_BIST_ADDR[7], 230 on Metal4, and
# write-bank SRAM 3 A_BIST_ADDR[1], 231 on Metal3). Any
# reroute moves such faults to other nets, so every SRAM input pin and every
# gate pin that an SRAM output drives gets a sg13g2_antennanp of its own net
# beside it, unless one is within DIODE_REACH already.
#
# The diodes are legalised with every other cell fixed, and only the nets that
# gain one lose their wires and are routed again. Those nets are routed by a
# global route of their own over the routed design, whose wires count as
# blockages, and not by an incremental one: on the antlead database the
# incremental global route gave the 2,012 nets 904 mm of guides and the router
# 734 mm of wire (513 mm before the diodes), with 129 nets over 0.5 mm longer
# and 289 SRAM input pins over their 0.595 ns slew limit at the slow corner;
# this one gave 698 mm of guides and 593 mm of wire, 28 nets over 0.5 mm
# longer.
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
set reach [expr {8.0 * $dbu}]

check_antennas -report_file ${out}_before.rpt
puts "$label BEFORE [ant::antenna_violation_count] nets over the ratio"

# PINS
set srams {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} { lappend srams $inst }
}
if {[llength $srams] != 12} { error "found [llength $srams] SRAMs, not 12" }
set targets {}
set sram_inputs 0
set driven_gates 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal]} {
      lappend targets [list $net $iterm]
      incr sram_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || $master eq $diode_master || [is_macro [$load getInst]]} { continue }
        lappend targets [list $net $load]
        incr driven_gates
      }
    }
  }
}
puts "$label PINS $sram_inputs SRAM inputs, $driven_gates gates driven by SRAM outputs"

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# EXISTING DIODES
set diodes [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $diode_master} { continue }
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  if {$net eq "NULL"} { continue }
  dict lappend diodes [$net getName] [pin_location $iterm]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

# DIODES
set added 0
set index 0
set new_diodes {}
set nets [dict create]
foreach target $targets {
  lassign $target net iterm
  lassign [pin_location $iterm] x y
  set near 0
  if {[dict exists $diodes [$net getName]]} {
    foreach point [dict get $diodes [$net getName]] {
      lassign $point dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} { set near 1; break }
    }
  }
  if {$near} { continue }
  while {[$block findInst "antenna_sram_$index"] ne "NULL"} { incr index }
  set diode [odb::dbInst_create $block $diode_master "antenna_sram_$index"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  dict lappend diodes [$net getName] [list $x $y]
  lappend new_diodes [list $diode $iterm]
  dict set nets [$net getName] $net
  incr added
}
puts "$label DIODES $added on [dict size $nets] nets"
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

# The distance from each pin to its diode, as placed. The macros' 40 um halo
# holds no cells, so most diodes stand just outside it.
set far_limit 80.0
set distances {}
set far 0
foreach entry $new_diodes {
  lassign $entry diode iterm
  lassign [pin_location $iterm] x y
  lassign [pin_location [$diode findITerm A]] dx dy
  set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
  lappend distances $distance
  if {$distance > $far_limit} {
    incr far
    puts [format "$label FAR %s %.1f um from %s" [$diode getName] $distance [pin_name $iterm]]
  }
}
set distances [lsort -real $distances]
if {[llength $distances] > 0} {
  puts [format "$label DISTANCE median %.1f um, 95%% %.1f um, largest %.1f um, %d over %.0f um" \
    [lindex $distances [expr {[llength $distances] / 2}]] \
    [lindex $distances [expr {int(0.95 * [llength $distances])}]] [lindex $distances end] $far $far_limit]
}

# WIRES OF CHANGED NETS
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label NETS [dict size $nets]"
# Only the nets without wires are routed; every other net's wires are blockages.
global_route -allow_congestion -congestion_iterations 20 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt
puts "$label AFTER [ant::antenna_violation_count] nets over the ratio"

write_db $out.odb
