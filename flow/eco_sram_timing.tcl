# SETUP, SLEW AND CAPACITANCE AFTER THE SRAM DIODES
# ECO_IN is the routed database of the stage before, whose extraction with the
# kit's rules (flow/extract_signoff.tcl) is build/flow/ECO_IN.spef; ECO_OUT
# names this stage.
#
# The antsram stage and the pin rounds after it give every SRAM input pin and
# every gate that an SRAM output drives a diode of its own, about 45 um from
# an SRAM pin (outside the macro's halo), and route those nets again. Their
# added wire, and the detours of the nets whose new routes go round an SRAM,
# load those nets and the paths through them. Here, on the extraction of the
# stage before, at the slow corner, in each of the four modes:
#
# 1. Setup. On every path with less than SLACK_MAX of setup slack, a buf_1,
#    buf_2 or buf_4 with more than SLEW_MIN of output slew takes buf_8, a
#    buf_8 that drives more than BUF16_LOAD takes buf_16, and an sdfrbpq_1
#    with more than REGISTER_SLEW takes sdfrbpq_2, as in the margin stage.
#    The sizes count for the modes after.
# 2. SRAM input slew (limit 0.595 ns). A pin's driver that is a buf_1 to
#    buf_4 takes buf_8 first. A pin still over its limit gets a buf_8 of its
#    own at its diode, which drives it, the same SRAM's other pins of that
#    net and their diodes.
# 3. SRAM output capacitance. An SRAM output over its limit drives a buf_8
#    at the pin, with a diode of its own, and the buffer drives the old
#    loads.
#
# Only cells change: the extracted wires of the unchanged nets stay good for
# the next mode's reading. The slow corner is read alone: with both corners in
# one session the forwarded clocks mix them, and their wl_data figures are the
# session's, not the design's. The fast corner's setup slack is over 3 ns, and
# hold is judged afterwards, one corner at a time.
#
# The changed nets are routed by a global route of their own over the routed
# design, whose other wires count as blockages, as in the antsram stage.
set slack_max 0.15
set slew_min 0.3
set buf16_load 0.2e-12
set register_slew 0.6
set platform $::env(PLATFORM_DIR)
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_ref/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_ref/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_ref/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
source flow/clock_tree.tcl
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
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "no sg13g2_antennanp in the libraries" }
puts [exec python3 flow/spef_scale.py $in.spef 1.12 $in.spef.slow]

proc read_mode {mode} {
  sta::clear_sta
  read_sdc constraints/$mode.sdc
  uplevel #0 source flow/design_setup.tcl
  read_spef $::in.spef.slow
}

proc mode_report {mode when} {
  set worst 99
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set worst [expr {min($worst, [get_property $path slack])}]
    incr endpoints
  }
  puts [format "$::label %s %s: worst setup %.3f ns, %d endpoints under 0, %d slew and %d capacitance misses" \
    $mode $when $worst $endpoints [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Violating pins of one kind, read from report_check_types.
proc violators {kind file} {
  report_check_types -$kind -violators > $file
  set found {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      set object [get_pins -quiet $pin]
      if {$object eq ""} { continue }
      lappend found [list [sta::sta_to_db_pin $object] $limit $value]
    }
  }
  close $handle
  return $found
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

proc add_diode {net location} {
  set block [ord::get_db_block]
  set index [incr ::diode_count]
  while {[$block findInst "antenna_sram_time_$index"] ne "NULL"} { set index [incr ::diode_count] }
  set diode [odb::dbInst_create $block $::diode_master "antenna_sram_time_$index"]
  [$diode findITerm A] connect $net
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  return $diode
}
set ::diode_count 0

set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }
remove_fillers

# 1. SETUP
set sized [dict create]
foreach mode {mbist func shift capture} {
  read_mode $mode
  mode_report $mode before
  set forwarded [expr {[llength [get_clocks -quiet wl_qclk]] ? [lmap net [forwarded_nets] {get_full_name $net}] : {}}]
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts [format "$label %s PATH to %s, slack %.3f ns" $mode $endpoint $slack]
    foreach pin [lmap point [get_property $path points] {get_property $point pin}] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[dict exists $sized [$inst getName]] || [dict exists $chosen [$inst getName]]} { continue }
      set net [$iterm getNet]
      if {[lsearch -exact $forwarded [$net getName]] >= 0} { continue }
      set master [[$inst getMaster] getName]
      set slew [get_property $pin slew_max]
      if {$slew eq ""} { continue }
      set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
      if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} && $slew > $slew_min} {
        dict set chosen [$inst getName] [list $master sg13g2_buf_8 $slew $endpoint]
      } elseif {$master eq "sg13g2_buf_8" && $load > $buf16_load} {
        dict set chosen [$inst getName] [list $master sg13g2_buf_16 $slew $endpoint]
      } elseif {$master eq "sg13g2_sdfrbpq_1" && $slew > $register_slew} {
        dict set chosen [$inst getName] [list $master sg13g2_sdfrbpq_2 $slew $endpoint]
      }
    }
  }
  dict for {name entry} $chosen {
    lassign $entry master new slew endpoint
    [$block findInst $name] swapMaster [$db findMaster $new]
    dict set sized $name $entry
    puts [format "$label %s SIZED %s %s to %s, slew %.3f ns, on the path to %s" $mode $name $master $new $slew $endpoint]
  }
  mode_report $mode "after sizing"
}

# 2. SRAM INPUT SLEW
read_mode mbist
set drivers [dict create]
foreach entry [violators max_slew ${out}_slew_before.rpt] {
  lassign $entry iterm limit value
  if {![is_macro [$iterm getInst]] || ![$iterm isInputSignal]} { continue }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} && ![dict exists $drivers [$inst getName]]} {
    dict set drivers [$inst getName] $master
  }
}
dict for {name master} $drivers {
  [$block findInst $name] swapMaster [$db findMaster sg13g2_buf_8]
  dict set sized $name [list $master sg13g2_buf_8 0 slew]
  puts "$label SLEW DRIVER $name $master to sg13g2_buf_8"
}
set done [dict create]
set repeaters 0
foreach entry [violators max_slew ${out}_slew_sized.rpt] {
  lassign $entry iterm limit value
  set macro [$iterm getInst]
  if {![is_macro $macro] || ![$iterm isInputSignal]} { continue }
  set net [$iterm getNet]
  # A pin that an earlier buffer here took over is done.
  if {[string match sram_slew_drive_net_* [$net getName]]} { continue }
  if {[dict exists $done [$net getName],[$macro getName]]} { continue }
  dict set done [$net getName],[$macro getName] 1
  # The SRAM's pins on this net, and the diodes nearest each.
  set loads {}
  set diodes {}
  foreach other [$net getITerms] {
    if {[$other getInst] eq $macro && [$other isInputSignal]} { lappend loads $other }
    if {[[$other getInst] getMaster] eq $diode_master} { lappend diodes $other }
  }
  set near {}
  foreach pin $loads {
    lassign [pin_location $pin] x y
    set best ""
    foreach diode $diodes {
      lassign [pin_location $diode] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} { set best $diode; set best_distance $distance }
    }
    if {$best ne "" && [lsearch -exact $near $best] < 0} { lappend near $best }
  }
  set location [expr {[llength $near] ? [[[lindex $near 0] getInst] getLocation] : [pin_location $iterm]}]
  set buffer [odb_buffer $net [concat $loads $near] sg13g2_buf_8 $location sram_slew_drive]
  add_diode $net $location
  incr repeaters
  puts [format "$label SLEW %s %.3f ns (limit %.3f): %s for %d pins and %d diodes" [pin_name $iterm] $value $limit \
    [$buffer getName] [llength $loads] [llength $near]]
}

# 3. SRAM OUTPUT CAPACITANCE
set outputs 0
foreach entry [violators max_capacitance ${out}_cap_before.rpt] {
  lassign $entry iterm limit value
  set macro [$iterm getInst]
  if {![is_macro $macro] || ![$iterm isOutputSignal]} { continue }
  set net [$iterm getNet]
  set location [pin_location $iterm]
  set buffer [odb_buffer $net [loads_of $net] sg13g2_buf_8 $location sram_output_drive]
  add_diode $net $location
  incr outputs
  puts [format "$label CAPACITANCE %s %.4f pF (limit %.4f): %s for its loads" [pin_name $iterm] $value $limit [$buffer getName]]
}
puts "$label SIZED [dict size $sized] SLEW BUFFERS $repeaters OUTPUT BUFFERS $outputs"
global_connect
mode_report mbist "after the edits, new nets unestimated"

# LEGALISATION: cells that did not change stay.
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

# WIRES OF CHANGED NETS: nets of new, moved or resized cells, and nets whose
# pins changed.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != [llength [$net getITerms]]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label NETS [dict size $nets]"
# Only the nets without wires are routed; every other net's wires are blockages.
global_route -allow_congestion -congestion_iterations 20 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt
puts "$label ANTENNA [ant::antenna_violation_count] nets over the ratio"

write_db $out.odb
