source flow/setup.tcl
source flow/clock_tree.tcl
# BUFFERS OF THE PATHS WITH THE LEAST SETUP MARGIN
# ECO_IN is the routed database of the step before, whose extraction with the
# kit's rules (flow/extract_signoff.tcl) is build/flow/ECO_IN.spef; ECO_OUT
# names this step.
#
# The SRAM clock branch stage clocks read-bank SRAM 3 0.42 ns earlier at the
# slow corner, and with it the read bank's shared BIST data register
# bist_din_q[0..7] reaches SRAM 3's A_BIST_DIN[0..7] with +0.003 ns of setup
# slack in func and mbist (signoff-11; own STA on this extraction reads the
# same). Each of those paths runs through a chain of ten placement buffers,
# buf_1 and buf_2 driving 0.07 to 0.26 pF of wire with 0.43 to 0.82 ns of
# output slew, 0.6 to 0.8 ns a stage, as the path stage found on the
# byte-mask chains. The next worst endpoint reads +0.199 ns.
#
# Here, as in the path stage (flow/eco_paths.tcl), every buf_1, buf_2 or
# buf_4 with more than 0.3 ns of output slew at the slow corner, on a path
# with less than SLACK_MAX of setup slack at the slow corner with this x1.12
# extraction read, takes buf_8, and a register on such a path that is an
# sdfrbpq_1 with more than REGISTER_SLEW of output slew takes sdfrbpq_2.
# Nothing else changes; the changed cells' nets are routed again.
#
# A first version took only the buffers of paths under 0.1 ns: the SRAM 3
# branch of bist_din_q[0]. Sign-off then read +0.097 ns on the SRAM 2 branch
# of the same register (+0.199 ns before), since the register, an sdfrbpq_1
# with 1.06 ns of output slew, drove the larger buf_8 input and the rerouted
# net (signoff-12). SLACK_MAX is now 0.25 ns, which takes both branches (21
# endpoints), and the register is sized with them.
set slack_max 0.25
set register_slew 0.6
set slew_min 0.3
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

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/design_setup.tcl
puts [exec python3 flow/spef_scale.py $in.spef 1.12 $in.spef.slow]
puts [exec python3 flow/spef_scale.py $in.spef 0.88 $in.spef.fast]
read_spef -corner slow $in.spef.slow
read_spef -corner fast $in.spef.fast

proc margin_report {label when} {
  # The wl_data outputs read the mixed-corner artefact of a two-corner
  # session (their forwarded clock); sign-off and the one-corner STA meet
  # them, so the figures here leave them out.
  set setup [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.3]
  set worst 99
  set below 0
  foreach path $setup {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match wl_data* $endpoint]} { continue }
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $::slack_max} { incr below }
  }
  set hold_slack 99
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1] {
    if {[string match wl_data* [get_full_name [get_property $path endpoint]]]} { continue }
    set hold_slack [expr {min($hold_slack, [get_property $path slack])}]
  }
  puts [format "$label %s: worst setup slack %.3f ns (wl_data aside), %d endpoints under %.2f ns; worst hold slack %.3f ns (wl_data aside)" \
    $when $worst $below $::slack_max $hold_slack]
}
margin_report $label "BEFORE, this extraction"

set forwarded [lmap net [forwarded_nets] {get_full_name $net}]
set chosen [dict create]
set registers [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $slack_max] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[string match wl_data* $endpoint]} { continue }
  incr endpoints
  puts [format "$label PATH to %s, slack %.3f ns" $endpoint [get_property $path slack]]
  foreach pin [lmap point [get_property $path points] {get_property $point pin}] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_sdfrbpq_1" && [get_property $pin slew_max] > $register_slew} {
      dict set registers [$inst getName] [list $master [get_property $pin slew_max] $endpoint]
      continue
    }
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} { continue }
    set net [$iterm getNet]
    if {[lsearch -exact $forwarded [$net getName]] >= 0} { continue }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_min} { continue }
    if {![dict exists $chosen [$inst getName]]} {
      dict set chosen [$inst getName] [list $master $slew $endpoint]
    }
  }
}
puts "$label ENDPOINTS $endpoints"
if {$endpoints == 0} { error "no endpoint under $slack_max ns" }

set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
global_route -start_incremental
dict for {name entry} $chosen {
  lassign $entry master slew endpoint
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  puts [format "$label SIZED %s %s to sg13g2_buf_8, slew %.3f ns, on the path to %s" $name $master $slew $endpoint]
}
dict for {name entry} $registers {
  lassign $entry master slew endpoint
  [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
  dict set chosen $name $entry
  puts [format "$label REGISTER %s %s to sg13g2_sdfrbpq_2, slew %.3f ns" $name $master $slew]
}
puts "$label SIZED [dict size $chosen]"
if {[dict size $chosen] == 0} { error "no buffer to size" }
# With the old wires: only the cells have changed.
margin_report $label "SIZED, wires of the extraction"

# LEGALISATION, as in the ECO rounds: cells that did not change stay.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $chosen [$inst getName]]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set moved 0
dict for {name entry} $chosen {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [lindex [dict get $cells_before $name] 0]} { incr moved }
}
puts "$label MOVED $moved of [dict size $chosen]"

set nets {}
dict for {name entry} $chosen {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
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

write_db $out.odb
