source flow/setup.tcl
source flow/clock_tree.tcl
# ROUTE REPAIR
# ROUTE_IN is the routed database of the step before and ROUTE_OUT names this
# step. Its route ended with violations that the router could not clear in
# its bound of twenty iterations: in the sixth round, four Metal5 shorts
# within 30 um at the top edge of write-bank SRAM 1 (x = 918 to 943 um,
# y = 2,305 to 2,310 um), where its address pins are, all with net33903, which
# runs from its driver south of the SRAM round to the SRAM's A_ADDR[4] pin and
# the diode that the antenna session put beside it (ANTENNA_74). The same spot
# held the antenna session's one short and the fifth round's two; the fourth
# round, before the diodes, routed clean.
#
# The incremental global route plans a net again only when its pins change:
# with a destroyed wire, or an iterm disconnected and connected again, it
# rerouted none (GRT-0009), so the earlier rounds' reroute step only gave such
# nets to the detailed router on their old guides. Here each net of the
# violations that has a diode loses it, which changes its pins, and the global
# router plans it again with Metal5's capacity cut by 90% in a window of 40 um
# round each violation; the other nets lose their wires and are routed again
# by the detailed router. A net that loses its diode may break the antenna
# rule again (check_antennas below).
set in build/flow/$::env(ROUTE_IN)
set out build/flow/$::env(ROUTE_OUT)
set label [string toupper $::env(ROUTE_OUT)]
read_db $in.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set block [ord::get_db_block]

set report_file ${in}_drc.rpt
if {![file exists $report_file]} { error "no route report $report_file" }
set handle [open $report_file]
set text [read $handle]
close $handle
set windows {}
foreach {match x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  lappend windows [list [expr {$x1 - 20}] [expr {$y1 - 20}] [expr {$x2 + 20}] [expr {$y2 + 20}] $layer]
}
set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]]
puts "$label VIOLATIONS [llength $windows] NETS [llength $names]"
if {[llength $windows] == 0} { error "no violation in $report_file" }
global_route -start_incremental
foreach window $windows {
  lassign $window x1 y1 x2 y2 layer
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 0.9
  puts [format "$label WINDOW %.1f %.1f %.1f %.1f on %s" $x1 $y1 $x2 $y2 $layer]
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route report names an unknown net $name" }
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend diodes [$iterm getInst] }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach diode $diodes {
    puts "$label REMOVE DIODE [$diode getName] at [$diode getLocation] from $name"
    odb::dbInst_destroy $diode
  }
  puts "$label REROUTE $name"
}
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt

write_db $out.odb
