# BOARD-LEVEL CHECK OF A HAND-OFF TIMING MODEL
# Run by OpenSTA (sta): reads one corner's model (VIEW_LIB), links the board
# wrapper of tests/cases/views/board.v with the board constraints of
# tests/cases/views/board.sdc, and checks that every pin of the interface
# note's pin timing (host_data, host_valid, host_ready, rl_data, wl_data) has
# a timed path in each direction it has, setup and hold, with no negative
# slack. Reading the model must give no warning.
set lib $::env(VIEW_LIB)
set failures {}

sta::redirect_file_begin $::env(BOARD_LOG)
read_liberty $lib
sta::redirect_file_end
set handle [open $::env(BOARD_LOG)]
set read_text [read $handle]
close $handle
if {[regexp -line {^(Warning|Error).*$} $read_text line]} {
  lappend failures "reading the model: $line"
}

read_verilog tests/cases/views/board.v
link_design board
read_sdc tests/cases/views/board.sdc

# Each checked pin, with the sides it is timed on: a pin with an input side is
# the start of paths into the chip, a pin with an output side the end of paths
# out of it.
set checked {}
foreach port [get_ports {host_data[*] host_valid host_ready}] {
  lappend checked [get_full_name $port] {in out}
}
foreach port [get_ports {rl_data[*]}] {
  lappend checked [get_full_name $port] {in}
}
foreach port [get_ports {wl_data[*]}] {
  lappend checked [get_full_name $port] {out}
}
if {[llength $checked] != 2 * 50} {
  lappend failures "[expr {[llength $checked] / 2}] pins to check, expected 50"
}

set worst [dict create]
foreach {name sides} $checked {
  foreach side $sides {
    foreach delay {max min} {
      set option [dict get {in -from out -to} $side]
      set ends [find_timing_paths $option [get_ports $name] -path_delay $delay]
      if {[llength $ends] == 0} {
        lappend failures "$name $side $delay: no timed path"
        continue
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e9}]
      set key "$side $delay"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $name]
      }
      if {$slack < 0.0} {
        lappend failures [format "%s %s %s: slack %.3f ns" $name $side $delay $slack]
      }
    }
  }
}
dict for {key value} $worst {
  lassign $value slack name
  puts [format "worst %-7s %+.3f ns at %s" $key $slack $name]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "VIEW BOARD CHECK FAIL: [file tail $lib]: [llength $failures] faults"
  exit 1
}
puts "VIEW BOARD CHECK PASS: [file tail $lib]: [expr {[llength $checked] / 2}] pins"
