proc give_up {message} {
  puts "IR DROP FAIL: $message"
  exit 1
}
foreach name {IR_ODB IR_SDC IR_ACTIVITY IR_SCOPE IR_WORKLOAD IR_WORK IR_RESISTANCES} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
foreach name {IR_ODB IR_SDC IR_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    give_up "no file $::env($name) ($name)"
  }
}
set workload $::env(IR_WORKLOAD)
set work $::env(IR_WORK)
file mkdir $work

# The specification's limit at 1.25 times the workload's power, in percent
set limit_pct 2.0
if {[info exists ::env(IR_LIMIT_PCT)]} {
  set limit_pct $::env(IR_LIMIT_PCT)
}
set power_factor 1.25

# The drop is taken at the slow corner of the specification.
set corner slow
set supply_volts 1.08

# DESIGN
source flow/setup.tcl
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source flow/design_setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed database is read with its extracted SPEF of the slow corner.
if {[info exists ::env(IR_SPEF)]} {
  if {![file isfile $::env(IR_SPEF)]} {
    give_up "no file $::env(IR_SPEF) (IR_SPEF)"
  }
  read_spef $::env(IR_SPEF)
  set parasitics $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ACTIVITY
# Nearly every cell pin should take its activity from the simulation.
set saif [string match *.saif $::env(IR_ACTIVITY)]
utl::teeStringBegin
if {$saif} {
  read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
} else {
  read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
}
set activity_log [utl::teeStringEnd]
if {![regexp {Annotated (\d+) pin activities} $activity_log -> annotated]} {
  give_up "read activity: no annotation count in its log"
}
set pins [llength [get_pins -hierarchical *]]
set annotated_pct [expr {100.0 * $annotated / max(1, $pins)}]
puts [format "%-24s %s" workload $workload]
puts [format "%-24s %s" activity $::env(IR_ACTIVITY)]
puts [format "%-24s %s" parasitics $parasitics]
puts [format "%-24s %d of %d (%.1f%%)" annotated_pins $annotated $pins $annotated_pct]
if {$annotated_pct < 95.0} {
  give_up [format "only %.1f%% of the pins have an activity from the simulation" $annotated_pct]
}

# POWER
# The pads' own power is listed apart. Their current enters the grid at the
# pad ring, beside the feed points.
report_power -corner $corner -digits 4 > $work/$workload.power.rpt
report_power -corner $corner -digits 6 -format json > $work/$workload.power.json
set handle [open $work/$workload.power.json]
set power_json [read $handle]
close $handle
foreach group {Total Pad} {
  set pattern [format {"%s": \{[^\}]*"total": ([-+.e0-9]+)} $group]
  if {![regexp $pattern $power_json -> power($group)]} {
    give_up "report_power gives no $group power"
  }
}
set power_mw [expr {1000.0 * ($power(Total) - $power(Pad))}]
puts [format "%-24s %.3f" power_mw $power_mw]
puts [format "%-24s %.3f" pad_power_mw [expr {1000.0 * $power(Pad)}]]

# FEED POINTS
# Each rail is fed at its core supply pads, on every shape of the pad's supply
# pin on the pin's highest layer.
proc feed_points {master pin_name volts file} {
  global block dbu
  set handle [open $file w]
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set top_level 0
    foreach shape [$iterm getGeometries] {
      set top_level [expr {max($top_level, [[lindex $shape 0] getRoutingLevel])}]
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getRoutingLevel] != $top_level} continue
      set size [expr {double(min([$rect dx], [$rect dy])) / $dbu}]
      puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] \
        [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}] $size $volts]
    }
    incr pads
  }
  close $handle
  return $pads
}

# RESISTANCES
# The solver takes each layer's resistance from the parasitic estimator's
# figures for the corner, set by set_layer_rc (flow/setup.tcl sources the
# platform's setRC.tcl, a fit for signal wires' RC: Metal1 about ten times the
# kit's sheet resistance, vias a tenth of the kit's cut resistance), and from
# the database only where the estimator has none. The grid is solved with the
# kit's own figures, the sheet resistance of each routing layer and the
# resistance of one cut of each via layer, which scripts/ir_drop reads from the
# technology LEF. They are set for this corner after the power is computed, and
# the solver's own table is read back and compared.
set tech [ord::get_db_tech]
set resistances $::env(IR_RESISTANCES)
if {[llength $resistances] == 0 || [llength $resistances] % 2} {
  give_up "IR_RESISTANCES is not a list of layers and resistances"
}
set ohm_ui [sta::resistance_ui_sta 1.0]
set micron_ui [sta::distance_ui_sta 1.0]
foreach {layer_name ohms} $resistances {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    give_up "no layer $layer_name in the database"
  }
  if {![string is double -strict $ohms] || $ohms <= 0} {
    give_up "resistance $ohms of $layer_name is not a positive number"
  }
  set kit($layer_name) $ohms
  $layer setResistance $ohms
  if {[$layer getRoutingLevel] > 0} {
    # ohms per square over the layer's width, in the user's units per micron
    set width_um [expr {double([$layer getWidth]) / $dbu}]
    set_layer_rc -corner $corner -layer $layer_name -resistance [expr {$ohms / $width_um * $micron_ui / 1e-6 / $ohm_ui}]
  } else {
    set_layer_rc -corner $corner -via $layer_name -resistance [expr {$ohms / $ohm_ui}]
  }
}
proc solver_resistances {log} {
  set table {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s+(\S+): (\S+) Ohm per (square|cut)$} $line -> name ohms]} {
      dict set table $name $ohms
    }
  }
  return $table
}
set_debug_level PSM resistance 1

# RAILS
# The grid is a linear resistive network fed by ideal sources, and each cell
# draws its power over the fixed supply voltage, so every node's drop is
# proportional to the power. The drop at 1.25 times the workload's power is
# the drop at its power times 1.25, exactly.
set failed 0
set_pdnsim_net_voltage -net VDD -voltage $supply_volts -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
foreach {rail master pin_name volts} [list VDD sg13g2_IOPadVdd vdd $supply_volts VSS sg13g2_IOPadVss vss 0.0] {
  set sources $work/$workload.$rail.vsrc
  set pads [feed_points $master $pin_name $volts $sources]
  if {$pads == 0} {
    give_up "no $master pad to feed $rail"
  }
  utl::teeStringBegin
  set error [catch {analyze_power_grid -net $rail -corner $corner -vsrc $sources \
    -voltage_file $work/$workload.$rail.voltage.csv -error_file $work/$workload.$rail.errors} message]
  set grid_log [utl::teeStringEnd]
  if {$error} {
    give_up "analyze_power_grid -net $rail: $message"
  }
  set table [solver_resistances $grid_log]
  foreach layer_name [array names kit] {
    if {![dict exists $table $layer_name]} {
      give_up "analyze_power_grid -net $rail: no resistance of $layer_name in its layer table"
    }
    set used [dict get $table $layer_name]
    if {abs($used - $kit($layer_name)) > 1e-3 * $kit($layer_name)} {
      give_up "analyze_power_grid -net $rail solved $layer_name at $used ohm, not the kit's $kit($layer_name)"
    }
  }
  puts [format "%-24s %s" ${rail}_resistances [lsort -stride 2 [concat {*}[lmap l [array names kit] {list $l [dict get $table $l]}]]]]
  # The solver's power must be the power reported above: setting the corner's
  # resistances must not have changed the parasitics that the power rests on.
  if {![regexp {Total power\s*:\s*(\S+) W} $grid_log -> solver_w]} {
    give_up "analyze_power_grid -net $rail: no total power in its report"
  }
  if {abs($solver_w - $power(Total)) > 0.01 * $power(Total)} {
    give_up [format "analyze_power_grid -net $rail drew %.4g W, not the %.4g W of report_power" $solver_w $power(Total)]
  }
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $grid_log -> drop_v]} {
    give_up "analyze_power_grid -net $rail: no worst-case drop in its report"
  }
  set percent [expr {100.0 * $drop_v / $supply_volts}]
  set scaled [expr {$power_factor * $percent}]
  set verdict [expr {$scaled <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%-24s %d pads" ${rail}_feed $pads]
  puts [format "%-4s %.3f %.4f %.4f %s" $rail [expr {1000.0 * $drop_v}] $percent $scaled $verdict]
}

# SUMMARY
puts "rail drop_mv pct_at_power pct_at_[format %.2f $power_factor]x verdict (limit $limit_pct%)"
if {$failed} {
  puts "IR DROP FAIL"
  exit 1
}
puts "IR DROP PASS"
