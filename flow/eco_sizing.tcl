source flow/setup.tcl
source flow/clock_tree.tcl
# ECO ROUND ON SIGN-OFF'S PARASITICS, BY SIZING
# ECO_IN is the database of the step before, whose extraction with the kit's
# rules (flow/extract_signoff.tcl) is build/flow/ECO_IN.spef; ECO_OUT names
# this round.
#
# The fifth round (flow/eco_round.tcl on the same parasitics, flow-35) made
# func slow setup worse, from -0.449 to -1.053 ns: its electrical repair hung
# a fanout buffer (a buf_1) on a read-bank output register, and the route of
# the new nets gave the register 0.55 pF and the buffer 0.64 pF. Its timing
# repair also read stale wires: the list of changed nets that it drops from
# the extraction names them as the database writes them, with escaped
# brackets, so flow/spef_without.py matched none with a bracket in its name
# (35 of 96 listed nets dropped, where every one of the 145 nets that the
# extraction holds could have been), and the old wires of those nets were
# read onto their new pins (STA-1651).
#
# This round therefore changes no net's topology where the logic is: it sizes
# drivers up, delays the host clock tree, moves two port registers to nearer
# taps, and repairs hold.
# The list of changed nets is written without escapes, which
# flow/spef_without.py escapes as the extraction does. The flow's make rule
# fails the round if the log holds STA-1651.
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
remove_fillers

# PARASITICS
# Sign-off reads the kit's extraction with the capacitance x1.12 at the slow
# corner and x0.88 at the fast one. This round reads x1.176 at the slow corner,
# 5% above sign-off, as a guard band for the nets that it routes again and
# for the capacitance limits; the fast corner reads sign-off's x0.88. Nets
# that the round changes are estimated from placement, with the resistance and
# capacitance per micron raised by half for detours, as in the earlier rounds.
set slow_factor 1.176
set fast_factor 0.88
proc read_parasitics {spef} {
  set_wire_rc -signal -resistance 3.1089E-03 -capacitance 2.5961E-04
  set_wire_rc -clock -resistance 3.7290E-03 -capacitance 2.1722E-04
  estimate_parasitics -placement
  puts [exec python3 flow/spef_scale.py $spef $::slow_factor $spef.slow]
  puts [exec python3 flow/spef_scale.py $spef $::fast_factor $spef.fast]
  read_spef -corner slow $spef.slow
  read_spef -corner fast $spef.fast
}

proc report_timing_summary {label} {
  puts "$::label $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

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

# Nets whose pins changed, or whose cells moved or changed, since the start.
proc changed_nets {block cells_before pins_before} {
  set changed_cells [dict create]
  dict for {name state} [cell_states $block] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set changed_cells $name 1 }
  }
  set nets {}
  dict for {name pins} [net_pins $block] {
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$changed} {
      foreach pin $pins {
        if {[dict exists $changed_cells [string range $pin 0 [string last / $pin]-1]]} { set changed 1; break }
      }
    }
    if {$changed} { lappend nets $name }
  }
  return [list [dict size $changed_cells] $nets]
}

# The extraction without the nets changed so far, read again in MODE.
proc read_mode_again {mode tag} {
  global block cells_before pins_before out label
  lassign [changed_nets $block $cells_before $pins_before] count nets
  set list [open ${out}_${tag}_changed_nets.txt w]
  puts $list [join [lmap name $nets {string map {\\ {}} $name}] \n]
  close $list
  puts "$label $tag CHANGED CELLS $count NETS [llength $nets]"
  puts [exec python3 flow/spef_without.py $::in.spef ${out}_${tag}_changed_nets.txt ${out}_${tag}.spef]
  sta::clear_sta
  uplevel #0 [list read_sdc constraints/$mode.sdc]
  uplevel #0 {source flow/design_setup.tcl}
  read_parasitics ${out}_${tag}.spef
}

# Buffers are made in the database itself, as in the third round.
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
  return $inst
}
set ::odb_buffer_count 0

# PORT REGISTERS AGAINST THE MEAN OF ALL CLOCK PINS
# Sign-off holds each port register within 0.5 ns (shift and capture) of the
# mean arrival of every register clock pin of its clock, not of the port
# registers alone, and takes each arrival midway between early and late.
# These figures are late arrivals (with the session's +-5% derate, about 1.05
# times sign-off's figures), deviations from their own mean. The port registers are the first registers after the
# data ports and the last ones before them.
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
  return [dict keys $registers]
}

proc report_port_skew {tag} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  set groups [dict create]
  foreach name [port_registers] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq ""} { continue }
    set root [clock_leg_of [sta::sta_to_db_pin $pin]]
    dict lappend groups $root [expr {[get_property $pin arrival_max_rise] - $mean}]
  }
  puts [format "$::label PORT SKEW %s: mean of %d clock pins %.3f" $tag $count $mean]
  dict for {root values} $groups {
    puts [format "$::label PORT SKEW %s: %s %d registers from %+.3f to %+.3f" $tag $root [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# The clock multiplexer (or pad) above a clock pin, through buffers, delay
# cells and clock gates.
proc clock_leg_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "port" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_clk_mux.u_cell [$inst getName]]} { return [$inst getName] }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { set net [[$inst findITerm A] getNet]; continue }
    if {[is_clock_gate $inst]} { set net [[$inst findITerm CLK] getNet]; continue }
    return [$inst getName]
  }
  return "none"
}

set cells_before [cell_states $block]
set pins_before [net_pins $block]

global_route -start_incremental

# SHIFT MODE
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source flow/design_setup.tcl
read_parasitics $in.spef
report_timing_summary "shift read"
report_port_skew before

# PORT REGISTERS AT THE EDGES
# Without the host registers the port registers of shift mode spread over
# 0.96 ns at the slow corner (a core-tree chain end 0.46 ns early, three lane
# registers 0.50 ns late), so the window of +-0.5 ns round the mean holds them
# with almost nothing to spare. Read on the extraction, before the edits
# below, a port register other than the host ones (whose leg gets its delay
# below) more than 0.38 ns from the mean moves to a clock buffer of its own gated tree (the same gate or
# multiplexer above it) within 250 um that has room below the fanout limit of
# 8 and whose arrival, with 0.05 ns for the new wire, is at least 0.1 ns
# nearer the mean.
set clock_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || [$inst getFirstOutput] eq "NULL"} { continue }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]] && ![string match clock* [$net getName]])} { continue }
  lappend clock_buffers [list $inst [clock_source_of [$inst findITerm A]]]
}
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
  set total [expr {$total + $arrival}]
  incr count
}
set mean [expr {$total / $count}]
set moved 0
foreach name [port_registers] {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} { continue }
  set error [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {abs($error) <= 0.38} { continue }
  set clock_pin [sta::sta_to_db_pin $pin]
  if {[clock_leg_of $clock_pin] eq "u_core.u_clock_reset.u_host_clk_mux.u_cell"} { continue }
  set register [$clock_pin getInst]
  set source [clock_source_of $clock_pin]
  lassign [$register getLocation] rx ry
  set best ""
  set best_error [expr {abs($error) - 0.1}]
  foreach candidate $clock_buffers {
    lassign $candidate buffer buffer_source
    if {$buffer_source ne $source} { continue }
    lassign [$buffer getLocation] bx by
    if {abs($bx - $rx) + abs($by - $ry) > 250000} { continue }
    set net [[$buffer getFirstOutput] getNet]
    if {$net eq [$clock_pin getNet] || [llength [loads_of $net]] >= 8} { continue }
    set tap_arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    if {$tap_arrival eq "" || ![string is double -strict $tap_arrival]} { continue }
    set estimate [expr {$tap_arrival + 0.05 - $mean}]
    if {abs($estimate) < $best_error} {
      set best $buffer
      set best_error [expr {abs($estimate)}]
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    puts [format "$label PORT REGISTER %s %+.3f, no nearer tap" $name $error]
    continue
  }
  set old_net [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect [[$best getFirstOutput] getNet]
  incr moved
  puts [format "$label PORT REGISTER %s %+.3f: from %s to %s (estimate %+.3f)" $name $error $old_net [$best getName] $best_estimate]
}
puts "$label PORT REGISTERS MOVED $moved"

# HOST CLOCK LEG
# In test_mode the host and lane clock multiplexers take the core_clk pad
# (test_clk) from a branch of the core tree. The host tree (356 clock pins)
# is shorter than the core tree, so in shift and capture every host port
# register arrived about 0.6 ns before the mean of all test_clk pins at the
# slow corner (sign-off read 0.607 ns against a limit of 0.5, signoff-03).
# A delay cell (sg13g2_dlygate4sd2_1, about 0.33 ns at the slow corner and
# 0.15 ns at the fast one) now drives the host multiplexer's load, a net of
# 7 um. It delays the whole host tree in every mode: in func and mbist the
# host port registers keep their place against the mean of the host_clk pins,
# the host ports' budgets (input hold at least 2.0 ns, output setup 3.4 ns
# of slack at the slow corner in signoff-03) take the 0.33 ns, and the host
# clock crosses to the core only through synchronisers. A first run put the
# cell on the multiplexer's A1 input instead, a branch of the core tree with
# seven loads over about 1 mm, whose new route would have moved the core
# tree below it (flow-36).
set mux [$block findInst u_core.u_clock_reset.u_host_clk_mux.u_cell]
if {$mux eq "NULL"} { error "no host clock multiplexer" }
set mux_net [[$mux findITerm X] getNet]
set inst [odb_buffer $mux_net [loads_of $mux_net] sg13g2_dlygate4sd2_1 [$mux getLocation] host_clock_delay]
puts "$label HOST CLOCK LEG: [$inst getName] after [$mux getName], for [llength [loads_of [[$inst findITerm X] getNet]]] loads"
global_connect

# NETS OF THE LAST ROUTE'S VIOLATIONS
# Nets named in the route report of the step before are routed again from
# new guides.
set report_file ${in}_drc.rpt
if {![file exists $report_file]} { error "no route report $report_file" }
set handle [open $report_file]
set text [read $handle]
close $handle
foreach name [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route report names an unknown net $name" }
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set iterm [lindex [loads_of $net] 0]
  $iterm disconnect
  $iterm connect $net
  puts "$label REROUTE $name"
}

read_mode_again shift shift
report_timing_summary "shift with the host clock leg"
report_port_skew "with the host clock leg and the taps"

repair_timing -hold -hold_margin 0.05
report_timing_summary "shift after hold repair"

# FUNCTIONAL MODE
read_mode_again flow func
report_timing_summary "func before"

# CAPACITANCE AND SLEW BY SIZING
# Every driver over its Liberty capacitance or slew limit at the slow corner
# (with the guard band above) takes the next drive strength of its own
# function that meets the limit with a tenth to spare; a slew miss at an
# input sizes the net's driver. 52 pins were over their capacitance limit at
# sign-off (signoff-03): buffers, read- and write-bank output registers and
# gates, all with a stronger variant, and 20 SRAM A_DOUT pins (limit about
# 65 fF), each driving one register some 300 um off. An SRAM output over its
# limit gets a buf_4 at its pin for its loads. A driver with no stronger
# variant is listed.
set dont_use {sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold}
# The kit's Liberty gives every output 0.3 pF of max_capacitance per unit of
# drive (buf_1 0.3, buf_4 1.2, sdfrbpq_2 0.6), but sg13g2_nor2_2 0.3 pF.
proc drive_units {base size} {
  if {$base eq "sg13g2_nor2" && $size == 2} { return 1 }
  return $size
}
# RATIO is the load over the present limit; a slew miss (RATIO 0) takes the
# next drive strength.
proc stronger_cell {master_name ratio} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master_name -> base drive]} { return "" }
  set need [expr {[drive_units $base $drive] * $ratio * 1.1}]
  foreach size {2 3 4 8 16} {
    if {$size <= $drive || [lsearch -exact $::dont_use ${base}_$size] >= 0} { continue }
    if {[get_lib_cells -quiet */${base}_$size] eq ""} { continue }
    if {[drive_units $base $size] >= $need} { return ${base}_$size }
  }
  return ""
}
proc electrical_violators {kind} {
  set file [file join [file dirname $::out] [string tolower $::label]_$kind.rpt]
  report_check_types -$kind -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      lappend pins [list $pin $limit $value]
    }
  }
  close $handle
  return $pins
}
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1" *u_cell]
set clock_cell_names [lmap cell $clock_cells {get_full_name $cell}]
set sized 0
set done [dict create]
set macro_outputs {}
foreach kind {max_capacitance max_slew} {
  foreach entry [lsort -unique [electrical_violators $kind]] {
    lassign $entry pin_name limit value
    set what "$label ELECTRICAL $kind $pin_name $value (limit $limit)"
    # Names as the timer prints them: found through the timer, since the
    # database escapes their brackets.
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { puts "$what: not a pin, left"; continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isInputSignal]} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} { puts "$what: no driver, left"; continue }
      set iterm $driver
      set pin [get_pins -quiet [pin_name $driver]]
      if {$pin eq ""} { puts "$what: driver not found, left"; continue }
    }
    set inst [$iterm getInst]
    if {[dict exists $done [$inst getName]]} { continue }
    if {[[$inst getMaster] isPad]} { puts "$what: pad, left"; continue }
    if {[is_macro $inst]} {
      if {$kind eq "max_capacitance"} {
        lappend macro_outputs $iterm
        dict set done [$inst getName]/[[$iterm getMTerm] getName] 1
        puts "$what: SRAM output, buffered below"
      } else {
        puts "$what: SRAM output, left"
      }
      continue
    }
    set cell_object [get_cells -of_objects $pin]
    if {[lsearch -exact $clock_cell_names [get_full_name $cell_object]] >= 0} { puts "$what: clock cell, left"; continue }
    set master [[$inst getMaster] getName]
    set ratio [expr {$kind eq "max_capacitance" ? $value / $limit : 0.0}]
    set cell [stronger_cell $master $ratio]
    if {$cell eq ""} { puts "$what: $master has no stronger variant"; continue }
    replace_cell $cell_object [lindex [get_lib_cells */$cell] 0]
    dict set done [$inst getName] 1
    incr sized
    puts "$what: $master to $cell"
  }
}
puts "$label ELECTRICAL SIZED $sized"
foreach iterm $macro_outputs {
  set net [$iterm getNet]
  odb_buffer $net [loads_of $net] sg13g2_buf_4 [pin_location $iterm] sram_output_drive
}
puts "$label ELECTRICAL SRAM OUTPUTS BUFFERED [llength $macro_outputs]"
global_connect

# The timer is read again after the edits (repair_timing stopped with
# EST-0104 on the sized database otherwise).
read_mode_again flow func_sized
report_timing_summary "func sized"

# TIMING REPAIR BY SIZING
# Setup repair sizes cells up and swaps pins only: the miss of signoff-03 is
# the read bank's BIST byte-mask register, whose buf_2 chain to the SRAMs'
# A_BIST_BM pins drives 250 to 335 fF a stage. Forwarded clock nets and
# reset trunks stay out of the repairs that would distort them, and clock
# gates and multiplexers out of setup repair, as in the earlier rounds.
set forwarded_nets [forwarded_nets]
set_dont_touch $forwarded_nets
foreach family [clock_families] {
  lassign $family net_name gates registers
  if {[lsearch -glob $gates *u_core_gate*] >= 0} { set root_registers $registers }
}
set trunk_nets [trunk_nets $root_registers 64]
set_dont_touch $clock_cells
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"
unset_dont_touch $clock_cells
set_dont_touch $trunk_nets
repair_timing -hold -hold_margin 0.05
unset_dont_touch $trunk_nets
unset_dont_touch $forwarded_nets
report_timing_summary "func after"

# LEGALISATION
# Cells that did not change stay where they are.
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
lassign [changed_nets $block $cells_before $pins_before] count nets
set changed_nets 0
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed_nets
  }
}
puts "$label CELLS $count NETS $changed_nets"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

# DETAILED ROUTE
set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt

write_db $out.odb
