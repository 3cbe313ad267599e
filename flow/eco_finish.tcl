source flow/setup.tcl
source flow/clock_tree.tcl
# SIGN-OFF'S LAST MISSES, BY QUERY
# ECO_IN is the routed database of the stage before, whose extraction with the
# kit's rules is build/flow/ECO_IN.spef; ECO_OUT names this stage. Sign-off
# on the level-codeword layout (signoff-27) read three kinds of miss, and
# each is found here from the design, not by instance name:
#
# - Output setup at the host outputs in shift and capture (-0.70 ns at
#   host_data[15]). The port's direction register drives the pads' output
#   enables through buf_2 stages with 0.7 to 0.8 ns of slew each.
# - Clock slew at ten register clock pins (up to 614 ps at the typical
#   corner, against 150). The clock pin buffers of an earlier round stand at
#   the centre of registers up to 1.2 mm apart, so one wire still reaches all.
# - test_clk port skew in shift and capture (0.62 ns, against 0.5). The gated
#   trees of lanes 8 to 15 are three levels deep and those of lanes 0 to 7
#   five, so lanes 8 to 15 are clocked 0.6 ns ahead of lanes 0 to 7.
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
set db [ord::get_db]
set ::clock_tree_built 1
puts [exec python3 flow/spef_scale.py $in.spef 1.12 $in.spef.slow]
puts [exec python3 flow/spef_scale.py $in.spef 0.88 $in.spef.fast]
source constraints/shift.sdc
source flow/design_setup.tcl
read_spef -corner slow $in.spef.slow
read_spef -corner fast $in.spef.fast

proc odb_buffer {net iterms master_name location prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index [incr ::odb_buffer_count]
  while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_net_$index"] ne "NULL"} {
    set index [incr ::odb_buffer_count]
  }
  set inst [odb::dbInst_create $block $master "${prefix}_$index"]
  set new_net [odb::dbNet_create $block "${prefix}_net_$index"]
  $new_net setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set ::changed [$inst getName] 1
  return $inst
}
set ::odb_buffer_count 0
set ::changed [dict create]

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers whose data paths reach the ports, with their late clock arrival.
proc port_registers {} {
  set registers [dict create]
  foreach port [get_ports {rl_data[*] host_data[*] host_valid host_ready}] {
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set name [get_full_name [get_property $path endpoint]]
      if {[string first / $name] >= 0} { dict set registers [string range $name 0 [string last / $name]-1] 1 }
    }
  }
  foreach port [get_ports {wl_data[*] host_data[*] host_valid host_ready}] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100] {
      set name [get_full_name [get_property $path startpoint]]
      if {[string first / $name] >= 0} { dict set registers [string range $name 0 [string last / $name]-1] 1 }
    }
  }
  set arrivals {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin ne ""} { lappend arrivals [list $name [get_property $pin arrival_max_rise]] }
  }
  return $arrivals
}

proc report_state {tag} {
  set arrivals [port_registers]
  set values [lmap entry $arrivals {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "$::label PORT REGISTERS %s: %d, mean %.3f, from %+.3f to %+.3f" $tag [llength $values] $mean \
    [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  set worst 0
  set over 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { continue }
    if {$slew > $worst} { set worst $slew }
    if {$slew > $::slew_limit} { incr over }
  }
  puts [format "$::label CLOCK SLEW %s: worst %.3f ns, %d pins over %.2f ns" $tag $worst $over $::slew_limit]
  foreach port [get_ports {host_data[*] host_valid host_ready}] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < 0.3} { puts [format "$::label OUTPUT %s: %s setup slack %.3f ns" $tag [get_full_name $port] $slack] }
  }
  return [list $mean $arrivals]
}

# Sign-off's limit is 150 ps at the typical corner. The slow corner reads
# about 1.7 times the typical slew at these pins, so 0.2 ns keeps a margin.
set slew_limit 0.2
lassign [report_state before] port_mean port_arrivals

set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
remove_fillers
global_route -start_incremental

# HOST OUTPUT ENABLES
# Every buffer between the direction register and a host pad takes buf_8.
set direction [lindex [get_cells -hierarchical {u_core.u_host_if.u_port.chip_drives*}] 0]
if {$direction eq ""} { error "no direction register in the host port" }
set register [sta::sta_to_db_inst $direction]
set front [list [[$register findITerm Q] getNet]]
set sized 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> strength]} { continue }
      lappend next [[$inst findITerm X] getNet]
      if {$strength >= 8} { continue }
      $inst swapMaster [$db findMaster sg13g2_buf_8]
      dict set ::changed [$inst getName] 1
      incr sized
      puts "$label SIZED [$inst getName] $master to sg13g2_buf_8 below [$register getName]"
    }
  }
  set front $next
}
if {$sized == 0} { puts "$label SIZED none below [$register getName]" }

# CLOCK PINS FAR APART
# The register loads of a net with a clock pin over the limit are grouped by
# distance (a load joins a group within 120 um of one of its members). Each
# group more than 100 um from the net's driver gets a buf_4 at its centre,
# and a driver weaker than buf_8 takes buf_8 for the longer wire it now has.
set link_distance 120000
set near_distance 100000
set nets [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {[is_macro [$iterm getInst]]} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { continue }
  puts [format "$label CLOCK PIN %s slew %.3f ns on %s" [get_full_name $pin] $slew [$net getName]]
  dict set nets [$net getName] $net
}
dict for {net_name net} $nets {
  set driver [[$net getFirstOutput] getInst]
  set driver_location [$driver getLocation]
  set loads [loads_of $net]
  set groups {}
  foreach iterm $loads {
    set location [[$iterm getInst] getLocation]
    set joined {}
    set kept {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {[manhattan $location [[$member getInst] getLocation]] <= $link_distance} { set near 1; break }
      }
      if {$near} { lappend joined {*}$group } else { lappend kept $group }
    }
    lappend kept [concat $joined [list $iterm]]
    set groups $kept
  }
  foreach group $groups {
    set centre [centre_of $group]
    set distance [manhattan $centre $driver_location]
    if {$distance <= $near_distance} {
      puts [format "$label CLOCK GROUP on %s: %d loads %.0f um from %s, left" $net_name [llength $group] [expr {$distance / 1000.0}] [$driver getName]]
      continue
    }
    set buffer [odb_buffer $net $group sg13g2_buf_4 $centre clock_group_local]
    puts [format "$label CLOCK GROUP on %s: %d loads %.0f um from %s, buffer %s at %s" $net_name [llength $group] \
      [expr {$distance / 1000.0}] [$driver getName] [$buffer getName] [microns $centre]]
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> strength] && $strength < 8} {
    $driver swapMaster [$db findMaster sg13g2_buf_8]
    dict set ::changed [$driver getName] 1
    puts "$label SIZED [$driver getName] $master to sg13g2_buf_8"
  }
}

# EARLY LANE GROUPS
# The lanes' registers hang on four gates, two of them cloned beside lanes 8
# to 15. A gate whose lane registers' median arrival is more than 0.3 ns
# ahead of the median of every lane register gets buf_2 stages after its
# output, about 0.13 ns each at the slow corner, to bring it within 0.1 ns.
set stage_delay 0.13
set lane_arrivals {}
set gate_arrivals [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  if {![string match *g_lane\\\[* [get_full_name $pin]]} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 6.0} { continue }
  set gate_name [clock_source_of $iterm]
  if {![string match *u_lane_gate* $gate_name]} { continue }
  lappend lane_arrivals $arrival
  dict lappend gate_arrivals $gate_name $arrival
}
set reference [median $lane_arrivals]
puts [format "$label LANE REGISTERS %d, median arrival %.3f ns" [llength $lane_arrivals] $reference]
dict for {gate_name arrivals} $gate_arrivals {
  set lead [expr {$reference - [median $arrivals]}]
  if {$lead <= 0.3} {
    puts [format "$label LANE GATE %s: %d lane registers, %.3f ns ahead, left" $gate_name [llength $arrivals] $lead]
    continue
  }
  set stages [expr {round(($lead - 0.1) / $stage_delay)}]
  set gate [$block findInst $gate_name]
  set net [[$gate findITerm GCLK] getNet]
  set loads [loads_of $net]
  for {set index 0} {$index < $stages} {incr index} {
    set buffer [odb_buffer $net $loads sg13g2_buf_2 [$gate getLocation] clock_lane_delay]
    set loads [list [$buffer findITerm A]]
  }
  puts [format "$label LANE GATE %s: %d lane registers, %.3f ns ahead, %d buf_2 stages" $gate_name [llength $arrivals] $lead $stages]
}

# LEGALISATION, as in the ECO rounds: cells that did not change stay.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $::changed [$inst getName]]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set nets {}
dict for {name value} $::changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label CELLS [dict size $::changed] NETS [dict size $nets]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose
estimate_parasitics -global_routing
report_state after

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt
puts "$label ANTENNA [ant::antenna_violation_count] nets over the ratio, for the antenna round after"

write_db $out.odb
