source flow/setup.tcl
source flow/clock_tree.tcl
# SRAM CLOCK LEAD
# ECO_IN is the routed database of the stage before, whose extraction with the
# kit's rules is build/flow/ECO_IN.spef; ECO_OUT names this stage.
#
# The plan clocks each SRAM at least 0.9 ns ahead of its pin registers at the
# slow corner. On the flow-46 final database (own-13, make sram-lead) five
# ports missed it. Read-bank SRAMs 0 and 1 and deskew SRAM 0's port B hang on
# the SRAM clock branch that the sramclk stage hung below a max_length buffer
# of the group 3 tap, two buffer stages (0.85 ns) below the tap where their
# siblings have one, and lead their registers by 0.59 to 0.77 ns. Write-bank
# SRAM 2's dout_q[56] hangs on the clock buffer of SRAM 4's gate (-0.27 ns),
# and a few single registers on upper tree buffers sit 0.6 to 0.7 ns behind
# their SRAM.
#
# 1. Branches. A clock_sram_branch buffer below an SRAM that misses the lead,
#    whose driver is itself a buffer, moves to its driver's input net: one
#    stage less, which advances its SRAMs by about that stage's delay.
# 2. Setup. The moved SRAMs' input pins lose that advance. Every buf_1 to
#    buf_4 with over 0.3 ns of output slew on a path to them with less setup
#    slack than the advance and 0.25 ns takes buf_8, as in the margin stage.
# 3. Registers. A pin register whose lead, with its SRAM's advance counted at
#    ADVANCE_SHARE of the stage delay, stays under LEAD_GOAL gets a clock delay
#    of its own to reach 0.05 ns more: buf_2 stages (0.13 ns each) for up to
#    0.4 ns, else dlygate4sd3_1 stages (0.6 ns each) and a buf_2 to drive the
#    clock pin. A later register only gains on the SRAM's read path and on
#    hold into the SRAM; its scan input hold and its output setup are
#    checked below before it is chosen.
set lead_min 0.9
set lead_goal 1.0
set advance_share 0.75
set setup_extra 0.25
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
set db [ord::get_db]
set ::clock_tree_built 1
puts [exec python3 flow/spef_scale.py $in.spef 1.12 $in.spef.slow]
puts [exec python3 flow/spef_scale.py $in.spef 0.88 $in.spef.fast]
read_sdc constraints/flow.sdc
source flow/design_setup.tcl
read_spef -corner slow $in.spef.slow
read_spef -corner fast $in.spef.fast
report_worst_slack -max
report_worst_slack -min

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The clock path of a port, from the SRAM pin up, as a list of instances.
proc clock_path {inst port} {
  set path {}
  set iterm [$inst findITerm ${port}_CLK]
  for {set i 0} {$i < 12} {incr i} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { break }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { break }
    set cell [$driver getInst]
    lappend path $cell
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
    if {$iterm eq "NULL"} { break }
  }
  return $path
}

# LEADS BEFORE
set leads [sram_leads]
set missing {}
foreach entry $leads {
  lassign $entry name port clock lead_slow lead_fast worst
  puts [format "$label LEAD BEFORE %-46s %s clock %.3f lead %.3f (fast %.3f) at %s" $name $port $clock $lead_slow \
    $lead_fast [get_full_name $worst]]
  if {$lead_slow < $lead_min} { lappend missing [list $name $port] }
}

# 1. BRANCHES
set moves [dict create]
set advance [dict create]
foreach entry $missing {
  lassign $entry name port
  set path [clock_path [$block findInst $name] $port]
  foreach cell $path {
    if {![string match clock_sram_branch* [$cell getName]]} { continue }
    set above [driver_of [[$cell findITerm A] getNet]]
    if {$above eq "NULL" || ![is_buffer [$above getInst]]} { break }
    set stage [$above getInst]
    set to_net [[$stage findITerm A] getNet]
    set delay [expr {[get_property [get_pins [pin_name [$cell findITerm A]]] arrival_max_rise] -
                     [get_property [get_pins [pin_name [$stage findITerm A]]] arrival_max_rise]}]
    dict set moves [$cell getName] [list $to_net $delay [$stage getName]]
    break
  }
}
# Every SRAM port below a moved branch advances.
dict for {branch entry} $moves {
  lassign $entry to_net delay stage
  foreach entry $leads {
    lassign $entry name port
    if {[lsearch -exact [lmap cell [clock_path [$block findInst $name] $port] {$cell getName}] $branch] >= 0} {
      dict set advance "$name $port" $delay
    }
  }
  puts [format "$label BRANCH %s from below %s to %s, stage %.3f ns" $branch $stage [$to_net getName] $delay]
}

# 2. SETUP INTO THE ADVANCED PORTS
# The paths are read out before any other timing query, which would free them.
set found {}
dict for {key delay} $advance {
  lassign $key name port
  set pins [get_pins -quiet "$name/${port}_*"]
  set limit [expr {$delay + $setup_extra}]
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 200 -endpoint_path_count 1 -slack_max $limit] {
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend points [list [get_full_name $pin] [get_property $pin slew_max]]
    }
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $points]
  }
}
set sized [dict create]
foreach entry $found {
  lassign $entry endpoint slack points
  puts [format "$label SETUP PATH to %s, slack %.3f ns" $endpoint $slack]
  foreach point $points {
    lassign $point name slew
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} { continue }
    if {$slew eq "" || $slew <= $slew_min || [dict exists $sized [$inst getName]]} { continue }
    dict set sized [$inst getName] [list $master $slew $endpoint]
  }
}

# 3. REGISTERS
set chains [dict create]
foreach entry $leads {
  lassign $entry name port clock
  set gain [expr {[dict exists $advance "$name $port"] ? $advance_share * [dict get $advance "$name $port"] : 0.0}]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match ${port}_* $pin_name] || [regexp {CLK|DLY|BIST_EN} $pin_name]} { continue }
    foreach register [sram_registers $iterm] {
      set pin [register_clock_pin $register]
      if {$pin eq ""} { continue }
      set lead [expr {[get_property $pin arrival_max_rise] - $clock + $gain}]
      if {$lead >= $lead_goal} { continue }
      set need [expr {$lead_goal + 0.05 - $lead}]
      set key [$register getName]
      if {[dict exists $chains $key] && [lindex [dict get $chains $key] 0] >= $need} { continue }
      dict set chains $key [list $need $name $port $lead [$iterm isInputSignal]]
    }
  }
}
# A register that gets later loses as much hold at its scan and data inputs
# from registers, and setup at its outputs (and at its SRAM input pins when
# it drives one). Setup and slow-corner hold are checked against the delay,
# fast-corner hold against half of it: buf_2 and dlygate4sd3_1 take 0.45 of
# their slow delay at the fast corner in the kit's Liberty.
proc corner_hold {pin corner} {
  set paths [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return 99 }
  return [get_property [lindex $paths 0] slack]
}
set delayed [dict create]
dict for {key entry} $chains {
  lassign $entry need name port lead input
  set register [$block findInst $key]
  set hold_slow 99
  set hold_fast 99
  set worst_setup 99
  foreach iterm [$register getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
    set pin [get_pins [pin_name $iterm]]
    if {[get_property $pin is_register_clock]} { continue }
    if {[$iterm isInputSignal]} {
      set hold_slow [expr {min($hold_slow, [corner_hold $pin slow])}]
      set hold_fast [expr {min($hold_fast, [corner_hold $pin fast])}]
    } else {
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
    }
  }
  # an input register of an advanced port also loses the advance there
  if {$input && [dict exists $advance "$name $port"]} {
    set worst_setup [expr {$worst_setup - [dict get $advance "$name $port"]}]
  }
  set ok [expr {$hold_slow > $need + 0.1 && $hold_fast > 0.5 * $need + 0.1 && $worst_setup > $need + 0.25}]
  puts [format "$label REGISTER %s for %s %s: lead %.3f ns with the advance, delay %.3f ns, input hold %.3f slow %.3f fast, output setup %.3f%s" \
    $key $name $port $lead $need $hold_slow $hold_fast $worst_setup [expr {$ok ? "" : ", left"}]]
  if {$ok} { dict set delayed $key $need }
}

if {[dict size $moves] == 0 && [dict size $sized] == 0 && [dict size $delayed] == 0} {
  puts "$label NOTHING TO CHANGE"
  write_db $out.odb
  exit
}

# EDITS
remove_fillers
global_route -start_incremental
set changed [dict create]
set touched [dict create]
dict for {branch entry} $moves {
  lassign $entry to_net delay stage
  set iterm [[$block findInst $branch] findITerm A]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $to_net
  dict set touched [$to_net getName] $to_net
}
dict for {name entry} $sized {
  lassign $entry master slew endpoint
  [$block findInst $name] swapMaster [$db findMaster sg13g2_buf_8]
  dict set changed $name 1
  puts [format "$label SIZED %s %s to sg13g2_buf_8, slew %.3f ns, on the path to %s" $name $master $slew $endpoint]
}
set buffer_master [$db findMaster sg13g2_buf_2]
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set count 0
dict for {key need} $delayed {
  set register [$block findInst $key]
  set clock_iterm [sta::sta_to_db_pin [register_clock_pin $register]]
  if {$need <= 0.4} {
    set masters [lrepeat [expr {int(ceil($need / 0.13))}] $buffer_master]
  } else {
    set masters [concat [lrepeat [expr {max(1, int(ceil(($need - 0.13) / 0.6)))}] $delay_master] [list $buffer_master]]
  }
  set net [$clock_iterm getNet]
  set stages {}
  foreach master $masters {
    set cell [odb::dbInst_create $block $master "sram_lead_$count"]
    set new_net [odb::dbNet_create $block "sram_lead_net_$count"]
    $new_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $new_net
    $cell setLocation {*}[$register getLocation]
    $cell setPlacementStatus PLACED
    dict set changed [$cell getName] 1
    lappend stages [[$cell getMaster] getName]
    set net $new_net
    incr count
  }
  $clock_iterm disconnect
  $clock_iterm connect $net
  puts [format "$label DELAY %s: %.3f ns as %s" $key $need [join $stages " "]]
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

dict for {name value} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label CELLS [dict size $changed] BRANCHES [dict size $moves] NETS [dict size $touched]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
# The new clock wires and the router's detours can break the antenna ratio:
# the antenna round (antlead) follows.
check_antennas -report_file ${out}_antenna.rpt
puts "$label ANTENNA [ant::antenna_violation_count] nets over the ratio"

write_db $out.odb
