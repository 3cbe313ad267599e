source flow/setup.tcl
source flow/clock_tree.tcl
# SIGN-OFF'S LAST MISSES
# ECO_IN is the routed database of the step before and ECO_OUT names this
# step. Sign-off on the first GDS of the pin repairs' RTL (signoff-24) read
# three kinds of miss, each mended here by name as its reports give them:
#
# - Output setup at host_data[15] and four more host outputs in shift and
#   capture, -0.49 ns at the slow corner. chip_drives reaches the pads'
#   output enables through two buf_2 in series (place32869, place32868) with
#   0.7 ns of output slew and 0.87 ns a stage, so both take buf_8.
# - 0.6001 ns of slew at A_BIST_DIN[55] of read-bank SRAM 2, against 0.5952.
#   Its driver takes the next size up.
# - Fast-corner hold at the overrun synchroniser's stage1[3] (-0.043 ns,
#   shift and capture) and the read FIFO's memory[230] (-0.00002 ns, every
#   mode), with memory[100] and the fill synchroniser's stage1[4] within
#   0.001 ns of their limit. Each of these D pins gets a dlygate4sd1_1.
#
# Nothing else changes; the changed cells' nets are routed again. A name that
# is missing, or a cell that is not what the report showed, stops the stage.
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

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
set changed [dict create]
global_route -start_incremental

# HOST OUTPUT ENABLES
foreach name {place32869 place32868} {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_buf_2"} { error "$name is $master, not sg13g2_buf_2" }
  $inst swapMaster [$db findMaster sg13g2_buf_8]
  dict set changed $name 1
  puts "$label SIZED $name $master to sg13g2_buf_8"
}

# SRAM INPUT SLEW
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram [find_inst {u_core.u_rbank.sram\[2\].u_sram.u_macro}]
set net [[$sram findITerm {A_BIST_DIN[55]}] getNet]
if {$net eq "NULL"} { error "A_BIST_DIN\[55\] of read-bank SRAM 2 has no net" }
set driver [[$net getFirstOutput] getInst]
set master [[$driver getMaster] getName]
set index [lsearch -exact $sizes $master]
if {$index < 0 || $index == [llength $sizes] - 1} { error "[$driver getName] is $master, which has no larger buffer" }
set larger [lindex $sizes [expr {$index + 1}]]
$driver swapMaster [$db findMaster $larger]
dict set changed [$driver getName] 1
puts "$label SIZED [$driver getName] $master to $larger, driving A_BIST_DIN\[55\] of read-bank SRAM 2"

# HOLD DELAY
set delay_master [$db findMaster sg13g2_dlygate4sd1_1]
set count 0
foreach name {
  {u_core.u_deskew.u_overrun_sync.stage1\[3\]$_DFF_PN0_}
  {u_core.u_host_if.u_read_fifo.memory\[230\]$_DFFE_PN0P_}
  {u_core.u_host_if.u_read_fifo.memory\[100\]$_DFFE_PN0P_}
  {u_core.u_deskew.u_fill_sync.stage1\[4\]$_DFF_PN0_}
} {
  set register [find_inst $name]
  set pin [$register findITerm D]
  set old_net [$pin getNet]
  if {$old_net eq "NULL"} { error "$name/D has no net" }
  set delay [odb::dbInst_create $block $delay_master "hold_close_$count"]
  set new_net [odb::dbNet_create $block "hold_close_net_$count"]
  $new_net setSigType SIGNAL
  $pin disconnect
  $pin connect $new_net
  [$delay findITerm A] connect $old_net
  [$delay findITerm X] connect $new_net
  $delay setLocation {*}[$register getLocation]
  $delay setPlacementStatus PLACED
  dict set changed [$delay getName] 1
  puts "$label HOLD DELAY [$delay getName] at $name/D on [$old_net getName]"
  incr count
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

set nets {}
dict for {name value} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label CELLS [dict size $changed] NETS [dict size $nets]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose

set route_options [list -output_drc ${out}_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options
check_antennas -report_file ${out}_antenna.rpt
puts "$label ANTENNA [ant::antenna_violation_count] nets over the ratio"

write_db $out.odb
