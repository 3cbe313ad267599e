# PORT ARCS OF THE HAND-OFF TIMING MODEL
# OpenSTA's write_timing_model takes only pure inputs and outputs, and it
# gives an output an arc only from a clock defined on a port. flow/views.tcl
# therefore writes a model with no arcs on the 18 bidirectional host pins, none
# on wl_data (launched by wl_qclk, which is made on an inner pin), and wl_clk's
# arcs related to wl_clk itself (the generated clock is defined on that port).
# This session writes what it leaves out, for one corner (VIEW_CORNER) and one
# side (VIEW_SIDE); flow/liberty_merge.py puts the arcs into the corner's view.
#
#   in   The bidirectional host pins are made inputs for this session, and the
#        model gives their setup and hold against host_clk. Then wl_data's
#        clock-to-output from core_clk is timed here (below).
#   out  The host pins are made outputs, and wl_clk's generated clock is
#        removed, so that the divider's path to the wl_clk pad is a path
#        launched by core_clk. The model gives the host pins' and wl_clk's
#        clock-to-output.
#
# The port directions are changed in this session's database only, which is
# never written. Each corner's parasitics are the view's own SPEF.
source flow/views_corner.tcl
set side $::env(VIEW_SIDE)
set io_type [dict get {in INPUT out OUTPUT} $side]

read_db build/flow/final.odb
set bidir {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INOUT"} {
    lappend bidir [$bterm getName]
    $bterm setIoType $io_type
  }
}
# host_data[15:0], host_valid and host_ready.
if {[llength $bidir] != 18} {
  error "views_ports: expected 18 bidirectional pins, found [llength $bidir]: $bidir"
}
puts "views_ports: $corner $side: [llength $bidir] bidirectional pins made [string tolower $io_type]s"

# The functional constraints. Their input or output delays on the pins made
# one-sided are refused with a warning (STA-0440); the model writer sets its
# own arrivals and reads no output delay.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $views/aalborg_fmt_$corner.spef

if {$side eq "out"} {
  delete_generated_clock [get_clocks wl_clk]
}
write_timing_model -library_name aalborg_fmt_${corner}_$side build/flow/views_${corner}_$side.lib

if {$side eq "out"} {
  exit
}

# WL_DATA
# Each wl_data register is clocked by wl_qclk, which rises on every other
# falling edge of core_clk (-edges {2 4 6}). Its arc in the model is
# therefore related to core_clk's falling edge: the arrival at the pin less the
# time of the wl_qclk edge that launched it, which the path report gives. The
# table runs over the load on the pin, at the loads the model writer uses for
# the output pads; the transition is the pin's slew. As in the writer's own
# output arcs, the table holds the longest delay of the corner.
set loads {1.0 3.0 7.0 9.0 12.0 15.0}
set period [get_property [get_clocks core_clk] period]
set wl_ports [lsort -dictionary [lmap port [get_ports {wl_data[*]}] {get_full_name $port}]]
if {[llength $wl_ports] != 16} {
  error "views_ports: expected 16 wl_data pins, found [llength $wl_ports]"
}

# The launch edge of the longest path to a pin, read from its report.
proc launch_edge {port rf} {
  set report build/flow/views_${::corner}_launch.rpt
  report_checks -${rf}_to [get_ports $port] -path_delay max -format full > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set edges [regexp -all -inline -line {^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $text]
  # The first clock line is the launch, the second the capture.
  if {[llength $edges] != 10} {
    error "views_ports: $port $rf: [expr {[llength $edges] / 5}] clock edge lines in the path report, expected 2"
  }
  lassign [lrange $edges 1 4] edge_time total clock edge
  if {$clock ne "wl_qclk" || $edge ne "rise"} {
    error "views_ports: $port $rf: launched by $clock $edge, expected wl_qclk rise"
  }
  # A wl_qclk rising edge lies on a falling core_clk edge: period/2 plus whole
  # wl_qclk periods.
  set phase [expr {fmod($edge_time - $::period / 2.0, 2.0 * $::period)}]
  if {abs($phase) > 0.01 && abs($phase - 2.0 * $::period) > 0.01} {
    error "views_ports: $port $rf: launch edge at $edge_time ns is not on a falling core_clk edge"
  }
  return $edge_time
}

proc arrival_ns {port rf} {
  set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay max]
  if {[llength $ends] != 1} {
    error "views_ports: $port $rf: [llength $ends] path ends, expected 1"
  }
  set end [lindex $ends 0]
  set start_clock [get_full_name [get_property $end startpoint_clock]]
  if {$start_clock ne "wl_qclk"} {
    error "views_ports: $port $rf: path starts on $start_clock, expected wl_qclk"
  }
  # data_arrival_time is in seconds.
  return [expr {[$end data_arrival_time] * 1e9}]
}

set edge_time [dict create]
foreach port $wl_ports {
  foreach rf {rise fall} {
    dict set edge_time $port $rf [launch_edge $port $rf]
  }
}
set table [dict create]
foreach load $loads {
  set_load $load [get_ports {wl_data[*]}]
  foreach port $wl_ports {
    foreach rf {rise fall} {
      set delay [expr {[arrival_ns $port $rf] - [dict get $edge_time $port $rf]}]
      set slew [get_property [get_ports $port] slew_max_$rf]
      dict lappend table $port,$rf,delay [format %.5f $delay]
      dict lappend table $port,$rf,slew [format %.5f $slew]
    }
  }
}

set index [join [lmap load $loads {format %.5f $load}] ", "]
set out [open build/flow/views_${corner}_wl_data.lib w]
puts $out "/* wl_data arcs of the $corner model, written by flow/views_ports.tcl */"
foreach port $wl_ports {
  puts $out "    pin(\"$port\") \{"
  puts $out "      timing() \{"
  puts $out "        related_pin : \"core_clk\";"
  puts $out "        timing_type : falling_edge;"
  foreach {group rf what} {cell_rise rise delay rise_transition rise slew cell_fall fall delay fall_transition fall slew} {
    puts $out "        $group\(template_1\) \{"
    puts $out "          index_1(\"$index\");"
    puts $out "          values(\"[join [dict get $table $port,$rf,$what] ", "]\");"
    puts $out "        \}"
  }
  puts $out "      \}"
  puts $out "    \}"
}
close $out
puts "views_ports: $corner: wl_data arcs of [llength $wl_ports] pins at [llength $loads] loads"
