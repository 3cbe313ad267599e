source flow/setup.tcl
read_db build/flow/place.odb
source flow/design_setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}
set figures {}

# CONSTRAINTS
# A name in the SDC that matches nothing only warns in OpenSTA, so the log of
# read_sdc is searched for it.
utl::teeStringBegin
read_sdc constraints/func.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|STA-036[0-9]).*$} $sdc_log]
foreach line $unmatched {
  lappend failures "func constraint matches nothing: $line"
}

# The other modes' constraints are read in sessions of their own, since one
# session holds one set of clocks.
foreach mode {mbist shift capture} {
  set script build/flow/sdc_$mode.tcl
  set handle [open $script w]
  puts $handle "source flow/setup.tcl\nread_db build/flow/place.odb\nread_sdc constraints/$mode.sdc\nputs {SDC READ}"
  close $handle
  catch {exec openroad -no_init -exit -threads 1 $script 2>@1} mode_log
  if {![string match "*SDC READ*" $mode_log]} {
    lappend failures "$mode constraints could not be read: [string range $mode_log end-300 end]"
  }
  foreach line [regexp -all -inline -line {^.*(?:not found|STA-036[0-9]|Error).*$} $mode_log] {
    lappend unmatched $line
    lappend failures "$mode constraint matches nothing: $line"
  }
}
dict set figures unmatched_constraints [llength $unmatched]

# SETUP AT THE SLOW CORNER
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
dict set figures setup_wns_ns [format %.3f [expr {min(0.0, $wns)}]]
dict set figures setup_worst_slack_ns [format %.3f $wns]
dict set figures setup_tns_ns [format %.3f $tns]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints that only a set_max_delay bounds, ports
# that source a generated clock, and the scan pins of flops whose chains are
# not stitched yet. Each remaining one must show a timed path to count as
# constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set setup_log [sta::redirect_string_end]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
set unstitched 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  if {$name in $clock_sources} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  } elseif {[regexp {/(SCE|SCD)$} $name] && [$pin net] eq "NULL"} {
    incr unstitched
    continue
  }
  sta::redirect_string_begin
  catch {report_checks -to $pin -format end}
  if {![regexp {\((MET|VIOLATED)\)} [sta::redirect_string_end]]} {
    lappend unconstrained $name
  }
}
dict set figures unconstrained_endpoints [llength $unconstrained]
dict set figures unstitched_scan_pins $unstitched
foreach name $unconstrained {
  lappend failures "unconstrained endpoint $name"
}
if {[regexp -line {^.*(?:no clock|not reached|generated clock).*$} $setup_log line]} {
  lappend failures "clock check: $line"
}

# AREA AND CELLS
set core [$block getCoreArea]
set core_side [expr {double([$core dx]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area [expr {pow($core_side / 4.0, 2)}]
set cell_area 0.0
set macro_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isPad] || [$master getType] in {COVER COVER_BUMP}} {
    set kind pad_ring
  } elseif {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    set kind fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* $name]} {
      set kind flop
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
      set kind buffer
    } elseif {[string match sg13g2_*lgcp* $name]} {
      set kind clock_gate
    } else {
      set kind logic
    }
  }
  dict incr counts $kind
}
dict set figures cell_area_um2 [format %.0f $cell_area]
dict set figures macro_area_um2 [format %.0f $macro_area]
dict set figures utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
foreach kind {flop logic buffer clock_gate macro pad_ring} {
  dict set figures cells_$kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
}

# MACRO LEGALITY
# Each SRAM lies inside the core on the manufacturing grid, is fixed, clears
# the keep-out and overlaps no other macro.
set grid [$tech getManufacturingGrid]
set keepout_x [expr {[$core xMax] - [$core dx] / 4}]
set keepout_y [expr {[$core yMin] + [$core dy] / 4}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
    lappend failures "macro $name enters the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
dict set figures macros [llength $macros]

# SUPPLY CONNECTIONS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net $net}]
  set grid_log [utl::teeStringEnd]
  if {$grid_error} {
    lappend failures "grid $net fails check_power_grid"
  }
  foreach line [regexp -all -inline -line {^.*(?:ERROR|WARNING).*$} $grid_log] {
    incr open_supplies
    lappend failures "grid $net: $line"
  }
}
dict set figures unconnected_supplies $open_supplies

# SUMMARY
set lines {}
dict for {name value} $figures {
  lappend lines [format "%-24s %s" $name $value]
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
puts [join $lines "\n"]
set report [open build/flow/report.txt w]
puts $report [join $lines "\n"]
close $report
if {[llength $failures]} {
  puts "REPORT FAIL: [llength $failures] problems"
  exit 1
}
puts "REPORT PASS"
