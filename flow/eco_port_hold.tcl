source flow/setup.tcl
source flow/clock_tree.tcl
# INPUT HOLD IN THE TEST MODES
# ECO_IN is the routed database of the stage before, whose extraction with the
# kit's rules is build/flow/ECO_IN.spef; ECO_OUT names this stage.
#
# The finish stage clocks lanes 8 to 15 about 0.39 ns later at the slow
# corner. In shift and capture, rl_data carries scan data against test_clk
# with a 1.0 ns minimum input delay, and sign-off on its GDS (signoff-28)
# read hold misses at the slow corner on six lane registers fed from rl_data
# (-0.258 ns at lane 10's bit_q), whose setup slack is 5.5 ns and more. Each
# register pin fed from an input port with less than 0.08 ns of hold slack in
# shift mode, at either corner, gets a dlygate4sd3_1 of its own (0.55 to
# 0.75 ns at the slow corner), unless its setup slack is under 3 ns.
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
set hold_margin 0.08
set setup_floor 3.0

# ENDPOINTS
# The paths are read out before any other timing query, which would free them.
set found {}
foreach port [all_inputs] {
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_full_name $port] [get_property $path slack]]
  }
}
set endpoints [dict create]
foreach entry $found {
  lassign $entry name port hold
  if {$hold eq "" || $hold >= $hold_margin} { continue }
  if {[string first / $name] < 0 || [dict exists $endpoints $name]} { continue }
  set setup [get_property [get_pins $name] slack_max]
  if {$setup ne "" && $setup < $setup_floor} {
    puts [format "$label ENDPOINT %s from %s hold %.3f ns, setup %.3f ns, left" $name $port $hold $setup]
    continue
  }
  puts [format "$label ENDPOINT %s from %s hold %.3f ns, setup %.3f ns" $name $port $hold $setup]
  dict set endpoints $name 1
}
puts "$label ENDPOINTS [dict size $endpoints] under $hold_margin ns"
if {[dict size $endpoints] == 0} {
  write_db $out.odb
  exit
}

remove_fillers
global_route -start_incremental

# DELAY CELLS
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set changed [dict create]
set count 0
dict for {name value} $endpoints {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set register [$iterm getInst]
  set old_net [$iterm getNet]
  set delay [odb::dbInst_create $block $delay_master "port_hold_$count"]
  set new_net [odb::dbNet_create $block "port_hold_net_$count"]
  $new_net setSigType SIGNAL
  $iterm disconnect
  $iterm connect $new_net
  [$delay findITerm A] connect $old_net
  [$delay findITerm X] connect $new_net
  $delay setLocation {*}[$register getLocation]
  $delay setPlacementStatus PLACED
  dict set changed [$delay getName] 1
  puts "$label DELAY [$delay getName] at $name on [$old_net getName]"
  incr count
}

# LEGALISATION, as in the ECO rounds: cells that did not change stay.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set nets {}
dict for {name value} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label CELLS [dict size $changed] NETS [dict size $nets]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt
puts "$label ANTENNA [ant::antenna_violation_count] nets over the ratio"
if {[ant::antenna_violation_count] > 0} { error "nets over the antenna ratio after the stage" }

write_db $out.odb
