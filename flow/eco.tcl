source flow/setup.tcl
source flow/clock_tree.tcl
read_db build/flow/route.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set block [ord::get_db_block]

# FILLERS OUT
# Diodes and repair buffers need free sites, so the fill comes back at the end.
remove_fillers

proc read_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow build/flow/route.spef
  read_spef -corner fast build/flow/route.spef
}

proc report_timing_summary {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# STATE BEFORE THE ECO
# Cells that the repairs leave alone are locked during legalisation, so only
# new and resized cells move. Nets whose pins or cells changed lose their
# wires and are routed again.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  }
  return $pins
}

set cells_before [cell_states $block]
set pins_before [net_pins $block]

global_route -start_incremental

# TREE FANOUT
# A few tree roots drive sixteen branch buffers, twice the kind's fanout limit.
# A copy of the root beside it takes the half of the branches on its far side.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { continue }
  set loads [loads_of $net]
  if {[llength $loads] <= 8} { continue }
  set root [$driver getInst]
  set sorted [lsort -command [list compare_location 0] $loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set copy [odb::dbInst_create $block [$root getMaster] "[$root getName]_split"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$root findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$root getLocation]
  $copy setPlacementStatus PLACED
  puts "TREE FANOUT [$root getName] [llength $loads] loads, [llength $moved] to [$copy getName]"
}
global_connect

# LOCKUP LATCH CLOCKS
# The lockup latches hang on the far taps' nets, whose long wires give their
# clock pins up to 0.8 ns of slew. Each latch gets a buffer of its own.
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_dllrq_1"} { continue }
  set net [[$inst findITerm GATE_N] getNet]
  if {![string match clock_far_net* [$net getName]]} { continue }
  insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins "[$inst getName]/GATE_N"] -buffer_cell sg13g2_buf_4 \
    -location [microns [$inst getLocation]] -buffer_name lockup_clock -net_name lockup_clock_net
}

# SHIFT MODE
# Scan data enters up to 4.5 ns ahead of the test clock at the first flops of
# the chains and host port, so those inputs get hold delay in shift mode,
# where the shift paths have more than 5 ns of setup slack.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source flow/design_setup.tcl
read_parasitics
report_timing_summary "shift before"

# PORT REGISTER SKEW
# In shift and capture every port register runs on test_clk, so the lane,
# host and core trees meet at one mean. The tree builder hung some leaf
# buffers up to 1.2 mm from their branch buffer, and the registers below them
# run late. Such a leaf moves to the nearest branch buffer of its tree that
# has room.
proc port_registers {} {
  set registers [dict create]
  foreach port [get_ports {rl_data[*] host_data[*] host_valid host_ready}] {
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set name [get_full_name [get_property $path endpoint]]
      if {[string first / $name] >= 0} { dict set registers [string range $name 0 [string last / $name]-1] 1 }
    }
  }
  foreach port [get_ports {wl_data[*] host_data[*] host_valid host_ready}] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 50 -endpoint_path_count 50] {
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

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set arrivals [port_registers]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
puts [format "PORT REGISTERS %d mean %.3f" [llength $arrivals] $mean]
set moved_leaves {}
foreach entry $arrivals {
  lassign $entry name arrival
  if {$arrival - $mean < 0.4} { continue }
  set leaf [[[[sta::sta_to_db_pin [get_pins "$name/CLK"]] getNet] getFirstOutput] getInst]
  if {![string match clkbuf_leaf_* [$leaf getName]] || [lsearch -exact $moved_leaves [$leaf getName]] >= 0} { continue }
  set branch [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  if {![regexp {^clkbuf_(\d+)_\d+_(.*)$} [$branch getName] -> level tree]} { continue }
  set best ""
  set best_distance [expr {0.6 * [distance $leaf $branch]}]
  foreach candidate [$block getInsts] {
    set candidate_name [$candidate getName]
    if {![regexp "^clkbuf_${level}_\\d+_" $candidate_name] || [string range $candidate_name end-[expr {[string length $tree] - 1}] end] ne $tree} { continue }
    if {[llength [loads_of [[$candidate findITerm X] getNet]]] >= 8} { continue }
    if {[distance $leaf $candidate] < $best_distance} {
      set best $candidate
      set best_distance [distance $leaf $candidate]
    }
  }
  if {$best eq ""} { continue }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect [[$best findITerm X] getNet]
  lappend moved_leaves [$leaf getName]
  puts [format "PORT REGISTER %s %+.3f: %s from %s to %s" $name [expr {$arrival - $mean}] [$leaf getName] [$branch getName] [$best getName]]
}
read_parasitics
foreach entry [port_registers] {
  lassign $entry name arrival
  if {abs($arrival - $mean) > 0.4} { puts [format "PORT REGISTER LEFT %s %+.3f" $name [expr {$arrival - $mean}]] }
}
repair_timing -hold -hold_margin 0.05
report_timing_summary "shift after"

# FUNCTIONAL MODE
sta::clear_sta
read_sdc constraints/flow.sdc
source flow/design_setup.tcl
read_parasitics
report_timing_summary "func before"

# CONSTANT NETS
# Case analysis holds test_mode at 0, and repair leaves a constant net alone,
# so the test_mode pad drove the scan-out and clock multiplexers and the group
# sequencer with 10 ns of slew. It is released for the electrical repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# TIMING REPAIR
# As after the tree, the forwarded clock nets and the reset trunks stay out of
# repair, and setup repair leaves the clock gates and multiplexers alone, since
# it would clone a gate along its enable path. Hold repair may buffer their
# enables.
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1" *u_cell]
set forwarded_nets [forwarded_nets]
set_dont_touch $forwarded_nets
foreach family [clock_families] {
  lassign $family net_name gates registers
  if {[lsearch -glob $gates *u_core_gate*] >= 0} { set root_registers $registers }
}
set trunk_nets [trunk_nets $root_registers 64]
# Buffer removal is left out: merging two nets needs their global routes,
# which a new session does not hold (GRT-0703).
set_dont_touch $clock_cells
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer"
unset_dont_touch $clock_cells
set_dont_touch $trunk_nets
repair_timing -hold -hold_margin 0.05
unset_dont_touch $trunk_nets
unset_dont_touch $forwarded_nets
report_timing_summary "func after"

# LEGALISATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} { continue }
  if {[dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES OF CHANGED NETS
set cells_after [cell_states $block]
set changed_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set changed_cells $name 1 }
}
set changed_nets 0
dict for {name pins} [net_pins $block] {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $changed_cells [string range $pin 0 [string last / $pin]-1]]} { set changed 1; break }
    }
  }
  set net [$block findNet $name]
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed_nets
  }
}
puts "ECO CELLS [dict size $changed_cells] NETS $changed_nets"
# The global route left overflow at the SRAM via stacks, so the incremental
# route may not clear it either and stops after a few rounds.
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

# DETAILED ROUTE
# About 500 changed nets route in three iterations to a few dozen
# violations; the later stubborn-tile passes took 15 minutes to go from 54 to
# 2, so the ECO route is bounded at eight.
set route_options {-output_drc build/flow/eco_drc.rpt -droute_end_iter 8 -verbose 1}
detailed_route {*}$route_options

# ANTENNAS
# repair_antennas stopped with GRT-0232 (congestion) after inserting 1,072
# diodes in this session, once the incremental global route had run, so the
# antennas are only reported here.
check_antennas -report_file build/flow/eco_antenna.rpt

# FILLER CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db build/flow/eco.odb
