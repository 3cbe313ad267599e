source flow/setup.tcl
source flow/clock_tree.tcl
# ELECTRICAL MISSES LEFT AFTER THE PATH BUFFERS
# ECO_IN is the routed database of the step before, whose extraction with the
# kit's rules is build/flow/ECO_IN.spef; ECO_OUT names this step.
#
# Sign-off on the route repair's GDS (signoff-04) read, at every corner and
# in every mode, five SRAM address pins over the SRAM's slew limit (0.595 ns
# at the slow corner; worst read-bank SRAM 3 A_ADDR[7] at 1.016 ns), and one
# pin over its capacitance limit in each of func (a nor2_2 at 320 fF, which
# has no stronger variant) and shift (an a21o_1 on a shift group select at
# 370 fF). The sixth round had sized the address pins' drivers up, which did
# little: the slew comes from the wire's resistance between a far driver
# and the pin, since the antenna session's route. Here, from the violators
# that each of shift and func mode reads at the slow corner (sign-off's
# x1.12):
# - an SRAM input over its slew limit gets a buf_8 at the pin for the SRAM's
#   pins on that net (as the fourth round did for its SRAM input nets);
# - a cell output over its capacitance limit takes the next drive strength
#   with a tenth to spare, or, with none, a buf_4 beside it for its loads.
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
set ::clock_tree_built 1
puts [exec python3 flow/spef_scale.py $in.spef 1.12 $in.spef.slow]
puts [exec python3 flow/spef_scale.py $in.spef 0.88 $in.spef.fast]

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

set slew_pins [dict create]
set cap_pins [dict create]
foreach mode {shift flow} {
  sta::clear_sta
  read_sdc constraints/$mode.sdc
  source flow/design_setup.tcl
  read_spef -corner slow $in.spef.slow
  read_spef -corner fast $in.spef.fast
  foreach entry [violators max_slew ${out}_${mode}_slew.rpt] {
    lassign $entry iterm limit value
    set inst [$iterm getInst]
    if {[is_macro $inst] && [$iterm isInputSignal]} { dict set slew_pins [pin_name $iterm] [list $iterm $limit $value] }
  }
  foreach entry [violators max_capacitance ${out}_${mode}_cap.rpt] {
    lassign $entry iterm limit value
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad] || [is_macro $inst] || ![$iterm isOutputSignal]} { continue }
    dict set cap_pins [pin_name $iterm] [list $iterm $limit $value]
  }
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# SRAM INPUTS
set done [dict create]
dict for {name entry} $slew_pins {
  lassign $entry iterm limit value
  set net [$iterm getNet]
  set macro [$iterm getInst]
  if {[dict exists $done [$net getName],[$macro getName]]} { continue }
  dict set done [$net getName],[$macro getName] 1
  set pins {}
  foreach other [$net getITerms] {
    if {[$other getInst] eq $macro && [$other isInputSignal]} { lappend pins $other }
  }
  set buffer [odb_buffer $net $pins sg13g2_buf_8 [pin_location $iterm] sram_input_drive]
  puts [format "$label SRAM INPUT %s %.3f ns (limit %.3f): %s for %d pins" $name $value $limit [$buffer getName] [llength $pins]]
}

# CAPACITANCE
# The kit's Liberty gives every output 0.3 pF of max_capacitance per unit of
# drive, but sg13g2_nor2_2 0.3 pF.
proc drive_units {base size} {
  if {$base eq "sg13g2_nor2" && $size == 2} { return 1 }
  return $size
}
dict for {name entry} $cap_pins {
  lassign $entry iterm limit value
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set cell ""
  if {[regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive]} {
    set need [expr {[drive_units $base $drive] * $value / $limit * 1.1}]
    foreach size {2 3 4 8 16} {
      if {$size <= $drive || [[ord::get_db] findMaster ${base}_$size] eq "NULL"} { continue }
      if {[drive_units $base $size] >= $need} { set cell ${base}_$size; break }
    }
  }
  if {$cell ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    puts [format "$label CAPACITANCE %s %.3f (limit %.3f): %s to %s" $name $value $limit $master $cell]
  } else {
    set net [$iterm getNet]
    set buffer [odb_buffer $net [loads_of $net] sg13g2_buf_4 [$inst getLocation] capacitance_drive]
    puts [format "$label CAPACITANCE %s %.3f (limit %.3f): %s has no stronger variant, %s for its loads" $name $value $limit $master [$buffer getName]]
  }
}
puts "$label SRAM INPUTS [dict size $done] CAPACITANCE [dict size $cap_pins]"
if {[dict size $done] + [dict size $cap_pins] == 0} { error "nothing to repair" }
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
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt

write_db $out.odb
