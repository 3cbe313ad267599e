source flow/setup.tcl
source flow/clock_tree.tcl
# SRAM CLOCK BRANCHES
# ECO_IN is the routed database of the step before, whose extraction with the
# kit's rules is build/flow/ECO_IN.spef; ECO_OUT names this step.
#
# The plan clocks each SRAM at least 0.9 ns ahead of its pin registers. On the
# extracted final database of flow-37 the four read-bank SRAMs and deskew
# SRAM 0's port B led their input registers by only 0.78 to 0.86 ns at the
# slow corner (own-02). All five hang on one net of the group 3 tap: a buf_16
# that drives five SRAM clock buffers over some 2.5 mm of wire, two of them
# 300 um away and three 800 um and more, so that their inputs see 0.9 to
# 1.0 ns of slew and the buf_8 at each SRAM takes 0.37 ns. The tree stage had
# balanced against placement estimates, which put that net far faster.
#
# Here each net that drives an SRAM clock buffer (clock_sram_local) with more
# than SLEW_LIMIT of slew at the slow corner (sign-off's x1.12) gives its far
# loads, those over FAR_UM from the driver, a buf_16 of their own halfway
# between the driver and their centre. Nothing else changes.
set slew_limit 0.6
set far_um 500.0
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
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
puts [exec python3 flow/spef_scale.py $in.spef 1.12 $in.spef.slow]
puts [exec python3 flow/spef_scale.py $in.spef 0.88 $in.spef.fast]
read_sdc constraints/func.sdc
source flow/design_setup.tcl
read_spef -corner slow $in.spef.slow
read_spef -corner fast $in.spef.fast

# NETS TO SPLIT
set nets [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_sram_local* [$inst getName]]} { continue }
  set input [$inst findITerm A]
  set net [$input getNet]
  set slew [get_property [get_pins [pin_name $input]] slew_max_rise]
  puts [format "$label SRAM CLOCK BUFFER %s input slew %.3f ns on %s" [$inst getName] $slew [$net getName]]
  if {$slew > $slew_limit} { dict set nets [$net getName] $net }
}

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

set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }
global_route -start_incremental

set split 0
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach load [loads_of $net] {
    lassign [[$load getInst] getLocation] x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$distance > $far_um} { lappend far $load }
  }
  if {[llength $far] == 0} {
    puts "$label NET $name: no load over $far_um um from its driver, left as it is"
    continue
  }
  set total [llength [loads_of $net]]
  lassign [centre_of $far] centre_x centre_y
  set location [list [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]]
  set buffer [odb_buffer $net $far sg13g2_buf_16 $location clock_sram_branch]
  incr split
  puts [format "$label NET %s: %s at (%.1f, %.1f) um for %d of %d loads: %s" $name [$buffer getName] \
    {*}[microns $location] [llength $far] $total \
    [join [lmap load $far {[$load getInst] getName}] " "]]
}
puts "$label NETS SPLIT $split"
if {$split == 0} { error "nothing to split" }
global_connect

# LEGALISATION, as in the ECO rounds: cells that did not change stay.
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

# WIRES OF CHANGED NETS: nets of new or changed cells, and nets whose pins changed.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != [llength [$net getITerms]]} {
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label NETS [dict size $changed]: [dict keys $changed]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt

write_db $out.odb
