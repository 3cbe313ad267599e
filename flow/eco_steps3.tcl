# Steps of the third ECO round, sourced by flow/eco_round.tcl in shift mode.

# Buffers are made in the database itself: insert_buffer after the pin moves
# below stopped with EST-0104 (inconsistent parasitics state).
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

# CLOCK PINS ON LONG WIRES
# The tree builder left some registers on a branch net whose driver is far
# away: a read-bank output register hung on a branch buffer 560 um off, with
# 248 ps of clock slew at the typical corner (sign-off's limit is 150 ps), and
# eight registers in all were over the limit. A register more than 250 um
# from its clock driver, or with more than 0.2 ns of clock slew at the slow
# corner, moves to the nearest buffer of its own gated tree within 100 um
# that has room below the fanout limit, if the move does not make it a port
# register later than 0.35 ns past the mean.
lassign [report_port_registers "before clock pins"] mean arrivals
set port_register_names [lmap entry $arrivals {lindex $entry 0}]
set moved 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  if {[is_macro $register] || [is_clock_gate $register]} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { continue }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  lassign [$register getLocation] rx ry
  set slew [get_property $pin slew_max]
  if {abs($dx - $rx) + abs($dy - $ry) <= 250000 && $slew <= 0.2} { continue }
  set source [clock_source_of $iterm]
  # The wl_data registers on wl_qclk are balanced against the wl_clk pad.
  if {[string match *wl_qclk* $source] || [string match *wl_clk* $source]} { continue }
  set best ""
  set best_distance 100001
  foreach candidate $clock_buffers {
    lassign $candidate buffer buffer_source
    if {$buffer_source ne $source || $buffer eq $driver} { continue }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $rx) + abs($by - $ry)}]
    if {$distance >= $best_distance} { continue }
    set tap_net [[$buffer getFirstOutput] getNet]
    if {[llength [loads_of $tap_net]] >= 8} { continue }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $port_register_names $name] >= 0} {
      set tap_arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
      if {$tap_arrival eq "" || $tap_arrival + 0.05 - $mean > 0.35} { continue }
    }
    set best $buffer
    set best_distance $distance
  }
  if {$best eq ""} { continue }
  $iterm disconnect
  $iterm connect [[$best getFirstOutput] getNet]
  incr moved
  puts [format "$label CLOCK PIN %s slew %.3f from %s (%.0f um) to %s (%.0f um)" [get_full_name $pin] $slew [$driver getName] \
    [expr {(abs($dx - $rx) + abs($dy - $ry)) / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "$label CLOCK PINS moved $moved"

# Registers still above 0.2 ns of clock slew get a buf_4 of their own beside
# them, one for each clock net, since the wire to them is long.
set slow_pins [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[is_macro [$iterm getInst]] || [is_clock_gate [$iterm getInst]]} { continue }
  if {[$iterm getNet] eq "NULL" || [get_property $pin slew_max] <= 0.2} { continue }
  if {[string match *wl_qclk* [clock_source_of $iterm]] || [string match *wl_clk* [clock_source_of $iterm]]} { continue }
  dict lappend slow_pins [[$iterm getNet] getName] $iterm
}
dict for {net_name iterms} $slow_pins {
  odb_buffer [$block findNet $net_name] $iterms sg13g2_buf_4 [centre_of $iterms] clock_pin_local
  puts "$label CLOCK PIN LOCAL BUFFER on $net_name for [llength $iterms] registers"
}
report_port_registers "after clock pins"

# SLOW NETS
# A repair that resizes a driver or splits a net gets that net estimated
# again from placement, which does not see a detour: in the second round the
# C2 decoder's nor2b_1 was sized to nor2b_2 on its estimate, and its net,
# which goes round a read-bank SRAM, still read 0.43 pF and 2.8 ns of slew in
# the extraction. Here, with every net on its extracted wires, a data net
# whose driver shows more than 2.0 ns of slew at the slow corner, or more
# than 1.0 ns on a path with less than 1.5 ns of shift-mode setup slack
# (test_clk's period is 1.3 ns longer than core_clk's, so about 0.2 ns in
# func), gets a buffer beside its driver for all its loads: a buf_8, or a
# buf_16 above 2.0 ns. Of 846 drivers above 1.0 ns on the second round's
# extraction, most have slack to spare.
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set inst [$driver getInst]
  if {[[$inst getMaster] isPad] || [is_clock_gate $inst]} { continue }
  if {[string match clk* [$net getName]] || [string match clock* [$net getName]]} { continue }
  set pin [get_pins -quiet [pin_name $driver]]
  if {$pin eq ""} { continue }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 1.0} { continue }
  set slack [get_property $pin slack_max]
  if {$slew <= 2.0 && ($slack eq "" || $slack >= 1.5)} { continue }
  lappend slow_nets [list [$net getName] [pin_name $driver] $slew [$inst getLocation]]
}
foreach entry $slow_nets {
  lassign $entry net_name driver_name slew location
  set net [$block findNet $net_name]
  set loads [loads_of $net]
  set cell [expr {$slew > 2.0 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  odb_buffer $net $loads $cell $location slow_net_drive
  puts [format "$label SLOW NET %s from %s, %.3f ns, %d loads, %s" $net_name $driver_name $slew [llength $loads] $cell]
}
puts "$label SLOW NETS [llength $slow_nets]"

# SCAN-OUT AND HOST OUTPUTS
# Shift-mode setup at the outputs: the scan-out and host output paths are
# repaired with the clock gates and multiplexers held. The buffers above were
# made in the database, out of the timer's sight, and the repair stopped with
# EST-0104 once it had endpoints to mend (flow-42), so the extraction is read
# again first without the nets changed so far, which keep their estimates.
lassign [changed_nets $block $cells_before $pins_before] count nets
set list [open ${out}_steps_changed_nets.txt w]
puts $list [join $nets \n]
close $list
puts "$label STEPS CHANGED CELLS $count NETS [llength $nets]"
puts [exec python3 flow/spef_without.py $in.spef ${out}_steps_changed_nets.txt ${out}_steps.spef]
sta::clear_sta
read_sdc constraints/shift.sdc
source flow/design_setup.tcl
read_parasitics ${out}_steps.spef
report_timing_summary "shift steps read"
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1" *u_cell]
set_dont_touch $clock_cells
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer"
unset_dont_touch $clock_cells

# NETS OF THE LAST ROUTE'S VIOLATIONS
# The second round's route ended at its bound with five Metal5 shorts over
# the read bank, between nets that it had not changed. Their wires are
# removed and each net is marked for the incremental global route, so that
# they are routed again from new guides.
set report_file ${in}_drc.rpt
if {![file exists $report_file]} { error "no route report $report_file" }
set handle [open $report_file]
set text [read $handle]
close $handle
set violation_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] { lappend violation_nets $name }
foreach name [lsort -unique $violation_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route report names an unknown net $name" }
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set iterm [lindex [loads_of $net] 0]
  $iterm disconnect
  $iterm connect $net
  puts "$label REROUTE $name"
}

# PARASITICS AGAIN
# Hold repair after the database edits above stopped with EST-0104
# (inconsistent parasitics state). The mode is read again, with the
# extraction of the nets that these steps left unchanged and estimates for
# the rest.
lassign [changed_nets $block $cells_before $pins_before] count nets
set list [open ${out}_steps_changed_nets.txt w]
puts $list [join $nets \n]
close $list
puts "$label STEPS CHANGED CELLS $count NETS [llength $nets]"
puts [exec python3 flow/spef_without.py $in.spef ${out}_steps_changed_nets.txt ${out}_steps.spef]
sta::clear_sta
read_sdc constraints/shift.sdc
source flow/design_setup.tcl
read_parasitics ${out}_steps.spef
