source flow/setup.tcl
source flow/clock_tree.tcl
# BUFFERS OF FAILING PATHS
# ECO_IN is the routed database of the step before, whose extraction with the
# kit's rules (flow/extract_signoff.tcl) is build/flow/ECO_IN.spef; ECO_OUT
# names this step.
#
# After the sixth round and the route repair, own STA on sign-off's
# parasitics (slow x1.12) left one family of func and mbist setup misses:
# the read bank's BIST byte-mask register bist_bm_q[0] reaches the A_BIST_BM
# pins of four SRAMs through a chain of ten repair buffers, eight of them
# buf_1 and buf_2 driving 0.12 to 0.36 pF of long wires, 0.6 to 1.1 ns a
# stage (-0.373 ns at read-bank SRAM 3, flow-36). The sixth round's setup
# repair sized only two of them. Here every buffer on a path with less than
# 0.05 ns of setup slack at the slow corner, with this x1.12 extraction read,
# takes buf_8 if it is a buf_1, buf_2 or buf_4 with more than 0.3 ns of
# output slew at the slow corner (the chain's stages read 0.39 to 1.15 ns).
# The host clock's delay cell takes a longer one (below). Nothing else
# changes; the changed cells' nets are routed again.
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
report_worst_slack -max -digits 3
report_tns -digits 3

set forwarded [lmap net [forwarded_nets] {get_full_name $net}]
set chosen [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.05] {
  set endpoint [get_full_name [get_property $path endpoint]]
  # The wl_data outputs read the mixed-corner artefact of a two-corner
  # session (their forwarded clock); sign-off meets them.
  if {[string match wl_data* $endpoint]} { continue }
  foreach pin [lmap point [get_property $path points] {get_property $point pin}] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} { continue }
    set net [$iterm getNet]
    if {[lsearch -exact $forwarded [$net getName]] >= 0} { continue }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.3} { continue }
    dict set chosen [$inst getName] [list $master $slew $endpoint]
  }
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
global_route -start_incremental
dict for {name entry} $chosen {
  lassign $entry master load endpoint
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  puts [format "$label SIZED %s %s to sg13g2_buf_8, slew %.3f ns, on the path to %s" $name $master $load $endpoint]
}
# HOST CLOCK DELAY
# With the sixth round's sg13g2_dlygate4sd2_1 after the host clock
# multiplexer, own STA on sign-off's parasitics read the host port registers
# 0.37 to 0.44 ns before the mean of all test_clk pins at the slow corner in
# shift (limit 0.5) and 0.15 to 0.20 ns at the fast one; shift-mode host
# output setup had 0.48 ns of slack. The cell becomes sg13g2_dlygate4sd3_1,
# about 0.26 ns more at the slow corner and 0.12 ns at the fast one.
set delays {}
foreach inst [$block getInsts] {
  if {[string match host_clock_delay_* [$inst getName]]} { lappend delays $inst }
}
if {[llength $delays] != 1} { error "expected one host clock delay cell, found [llength $delays]" }
set inst [lindex $delays 0]
set master [[$inst getMaster] getName]
$inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
dict set chosen [$inst getName] [list $master 0 "the host clock tree"]
puts "$label HOST CLOCK DELAY [$inst getName] $master to sg13g2_dlygate4sd3_1"
puts "$label SIZED [dict size $chosen]"
if {[dict size $chosen] == 0} { error "no buffer to size" }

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
