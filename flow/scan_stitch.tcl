set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a net through buffers and returns the first other driver.
proc source_through_buffers {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

proc pad_core_net {block port pin} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin ne "NULL"} {
      return [$core_pin getNet]
    }
  }
  error "no pad on port $port"
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Buffers and inverters left without loads by the rewiring are removed.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Orders flops ({inst x y} items) in strips along y, taken south to north and
# north to south in turn. The strip width sqrt(3 W H / n) balances the turns
# against the zigzag inside a strip.
proc snake_order {flops} {
  set count [llength $flops]
  set xs [lmap item $flops {lindex $item 1}]
  set ys [lmap item $flops {lindex $item 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strips [expr {max(1, min($count, round(sqrt($count * double($width) / (3.0 * $height)))))}]
  set by_x [lsort -integer -index 1 $flops]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $by_x [expr {$s * $count / $strips}] [expr {($s + 1) * $count / $strips - 1}]]
    lappend order {*}[lsort -integer -index 2 [expr {$s % 2 ? "-decreasing" : "-increasing"}] $strip]
  }
  return $order
}

# PADS
set test_mode_net [pad_core_net $block test_mode p2c]
set scan_en_net [pad_core_net $block scan_en p2c]

# GROUP CLOCK GATES
# Synthesis drops a group gate that the RTL left without flops. Such a gate is
# created again from its domain's clock and its group's enable.
set domains {lane host core}
foreach inst [$block getInsts] {
  if {[regexp {g_group\[([0-3])\]\.u_(core|host|lane)_gate\.u_cell$} [plain_name $inst] -> group domain]} {
    set group_gate($domain,$group) $inst
    set group_enable($group) [[$inst findITerm GATE] getNet]
    set domain_gate($domain) $inst
  }
}
set created_gates {}
foreach domain $domains {
  if {![info exists domain_gate($domain)]} {
    continue
  }
  set model $domain_gate($domain)
  for {set group 0} {$group < 4} {incr group} {
    if {[info exists group_gate($domain,$group)]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} "u_core.u_clock_reset.g_group\[$group\].u_${domain}_gate.u_cell"]
    set inst [odb::dbInst_create $block [$model getMaster] $name]
    [$inst findITerm CLK] connect [[$model findITerm CLK] getNet]
    [$inst findITerm SCE] connect [[$model findITerm SCE] getNet]
    [$inst findITerm GATE] connect $group_enable($group)
    [$inst findITerm GCLK] connect [odb::dbNet_create $block "${domain}_group_clock_$group"]
    place_at $inst {*}[$model getLocation]
    set group_gate($domain,$group) $inst
    lappend created_gates [plain_name $inst]
  }
}
foreach key [array names group_gate] {
  set gate_net([[$group_gate($key) findITerm GCLK] getNet]) [split $key ,]
}

# SCAN FLOPS
# A flop joins a chain only if its clock comes from a group gate, so the
# sequencer, the wl dividers, the wl_qclk output registers and the reset
# synchronisers stay off. The first stages of fmt_sync are left off by name.
set scan_flops {}
set excluded {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_source [source_through_buffers $clock_net]
  set name [plain_name $inst]
  if {$clock_source eq "NULL" || ![info exists gate_net([$clock_source getNet])]} {
    lappend excluded [list $inst $name "not on a group clock"]
  } elseif {[regexp {\.stage1(\[\d+\])?\$} $name]} {
    lappend excluded [list $inst $name "synchroniser first stage"]
  } else {
    set domain [lindex $gate_net([$clock_source getNet]) 0]
    lappend domain_flops($domain) [list $inst {*}[$inst getLocation]]
    lappend scan_flops $inst
    set old_clock($inst) $clock_net
  }
}

# Flops left off the chains return to the plain flop, so no scan mux sits
# unused in a functional path.
foreach item $excluded {
  set inst [lindex $item 0]
  set name [$inst getName]
  set master [$db findMaster [regsub {^sg13g2_s} [[$inst getMaster] getName] sg13g2_]]
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && $pin ni {SCD SCE}} {
      lappend nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  place_at $inst {*}$location
}

# CLOCK GROUPS
# Each domain is cut into four bands of equal count along x, west to east, and
# band g clocks from gate g. Remainders go to the groups in turn over all
# domains, so the four groups differ by at most one flop.
set total [llength $scan_flops]
set next_extra 0
foreach domain $domains {
  if {![info exists domain_flops($domain)]} {
    continue
  }
  set by_x [lsort -integer -index 1 $domain_flops($domain)]
  set count [llength $by_x]
  set start 0
  for {set step 0} {$step < 4} {incr step} {
    set group [expr {($next_extra + $step) % 4}]
    set band_size($group) [expr {$count / 4 + ($step < $count % 4)}]
  }
  set next_extra [expr {($next_extra + $count % 4) % 4}]
  for {set group 0} {$group < 4} {incr group} {
    set band [lrange $by_x $start [expr {$start + $band_size($group) - 1}]]
    incr start $band_size($group)
    set clock [[$group_gate($domain,$group) findITerm GCLK] getNet]
    foreach item $band {
      reconnect [lindex $item 0] CLK $clock
    }
    if {[llength $band] > 0} {
      set group_members($domain,$group) [snake_order $band]
    }
  }
}
foreach net [lsort -unique [lmap inst $scan_flops {set old_clock($inst)}]] {
  remove_unloaded $net
}

# CHAINS
# Group g holds chains 4g to 4g+3. Each domain's flops in the group are cut
# into four runs along the snake, and every chain takes one run of each domain
# in the order lane, host, core. Every chain then starts on a lane flop, whose
# scan-in from rl_data is timed in its own clock, and the run remainders go to
# the chains in turn, so the four lengths differ by at most one.
for {set group 0} {$group < 4} {incr group} {
  for {set k 0} {$k < 4} {incr k} {
    set chain_items([expr {4 * $group + $k}]) {}
  }
  set next_extra 0
  foreach domain $domains {
    if {![info exists group_members($domain,$group)]} {
      continue
    }
    set members $group_members($domain,$group)
    set count [llength $members]
    set start 0
    for {set k 0} {$k < 4} {incr k} {
      set length [expr {$count / 4 + (($k - $next_extra + 4) % 4 < $count % 4)}]
      foreach item [lrange $members $start [expr {$start + $length - 1}]] {
        lappend chain_items([expr {4 * $group + $k}]) [list [lindex $item 0] $domain]
      }
      incr start $length
    }
    set next_extra [expr {($next_extra + $count % 4) % 4}]
  }
}

# STITCHING
# A negative-level lockup latch on the launching group clock is placed at each
# change of domain tree, so the capturing tree may lag by up to half a period.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups {}
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set data_net [pad_core_net $block "rl_data\[$chain\]" p2c]
  set previous_domain ""
  set latch_count 0
  foreach item $chain_items($chain) {
    lassign $item inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set name "scan_lockup_${chain}_$latch_count"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$latch_count"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$latch_count"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data_net
      [$latch findITerm GATE_N] connect [[$group_gate($previous_domain,$group) findITerm GCLK] getNet]
      set data_net [odb::dbNet_create $block "scan_lockup_q_${chain}_$latch_count"]
      [$latch findITerm Q] connect $data_net
      place_at $latch {*}[$inst getLocation]
      place_at $tie {*}[$inst getLocation]
      lappend lockups [list $chain $name $previous_domain $domain]
      incr latch_count
    }
    reconnect $inst SCD $data_net
    reconnect $inst SCE $scan_en_net
    set data_net [[$inst findITerm Q] getNet]
    set previous_domain $domain
  }
  set chain_end($chain) $data_net
}

# SCAN-OUT MUXES
# Synthesis folds "test_mode ? 0 : lane_out" into a two-input gate, or leaves a
# mux where the test input is not constant. A gate is replaced by a mux whose
# functional input is the gate's flop input, and a mux gets the chain on A1.
set mux_master [$db findMaster sg13g2_mux2_1]
set scan_out_cells {}
for {set chain 0} {$chain < 16} {incr chain} {
  set pad_net [pad_core_net $block "wl_data\[$chain\]" c2p]
  set driver [source_through_buffers $pad_net]
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_mux2_* $master]} {
    set select [source_through_buffers [[$cell findITerm S] getNet]]
    if {$select eq "NULL" || [$select getNet] ne $test_mode_net} {
      error "wl_data\[$chain\]: mux [plain_name $cell] is not selected by test_mode"
    }
    set old_net [[$cell findITerm A1] getNet]
    reconnect $cell A1 $chain_end($chain)
    remove_unloaded $old_net
    lappend scan_out_cells [list $chain [plain_name $cell] "A1 rewired"]
    continue
  }
  set functional_net NULL
  set functional_pin ""
  set test_polarity ""
  set test_net NULL
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [source_through_buffers [$iterm getNet]]
    if {$source eq "NULL"} {
      continue
    }
    set source_cell [$source getInst]
    set source_master [[$source_cell getMaster] getName]
    if {[$source getNet] eq $test_mode_net} {
      set test_net [$iterm getNet]
      set test_polarity direct
    } elseif {[string match sg13g2_inv_* $source_master] && [[source_through_buffers [[$source_cell findITerm A] getNet]] getNet] eq $test_mode_net} {
      set test_net [$iterm getNet]
      set test_polarity inverted
    } elseif {[string match sg13g2_*df* $source_master] && [[$source getMTerm] getName] eq "Q"} {
      set functional_net [$iterm getNet]
      set functional_pin [[$iterm getMTerm] getName]
    }
  }
  set gate_function [list [regsub {_\d+$} $master ""] $functional_pin $test_polarity]
  set known_functions {{sg13g2_nor2b B_N direct} {sg13g2_and2 A inverted} {sg13g2_and2 B inverted}}
  if {$functional_net eq "NULL" || $test_net eq "NULL" || [lsearch -exact $known_functions $gate_function] < 0} {
    error "wl_data\[$chain\]: unexpected test gate [plain_name $cell] ($gate_function)"
  }
  set output_net [$driver getNet]
  set location [$cell getLocation]
  odb::dbInst_destroy $cell
  remove_unloaded $test_net
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
  [$mux findITerm A0] connect $functional_net
  [$mux findITerm A1] connect $chain_end($chain)
  [$mux findITerm S] connect $test_mode_net
  [$mux findITerm X] connect $output_net
  place_at $mux {*}$location
  lappend scan_out_cells [list $chain "scan_out_mux_$chain" "replaces $master"]
}

global_connect

# CHAIN LIST
# The lists and the checkpoint go to the flow's folder unless SCAN_DIR names a
# scratch folder.
set scan_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/flow"}]
set handle [open $scan_dir/scan_chains.txt w]
puts $handle "# chain group order instance (written by flow/scan_stitch.tcl)"
for {set chain 0} {$chain < 16} {incr chain} {
  set order 0
  foreach item $chain_items($chain) {
    puts $handle "$chain [expr {$chain / 4}] $order [plain_name [lindex $item 0]]"
    incr order
  }
}
close $handle

# SUMMARY
set handle [open $scan_dir/scan_summary.txt w]
puts $handle "SCAN flops $total, chains 16, lockups [llength $lockups], excluded [llength $excluded]"
puts $handle "\nchain group length first_domain last_domain wire_um"
for {set chain 0} {$chain < 16} {incr chain} {
  set items $chain_items($chain)
  set chain_lengths($chain) [llength $items]
  set wire 0
  for {set k 1} {$k < [llength $items]} {incr k} {
    lassign [[lindex $items $k-1 0] getLocation] x0 y0
    lassign [[lindex $items $k 0] getLocation] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts $handle [format "%5d %5d %6d %-12s %-11s %8.0f" $chain [expr {$chain / 4}] [llength $items] \
    [lindex $items 0 1] [lindex $items end 1] [ord::dbu_to_microns $wire]]
}
set shortest [tcl::mathfunc::min {*}[lmap chain [array names chain_lengths] {set chain_lengths($chain)}]]
set longest [tcl::mathfunc::max {*}[lmap chain [array names chain_lengths] {set chain_lengths($chain)}]]
puts $handle "\ngroup [join $domains { }] total"
for {set group 0} {$group < 4} {incr group} {
  set line "$group"
  set sum 0
  foreach domain $domains {
    set n [expr {[info exists group_members($domain,$group)] ? [llength $group_members($domain,$group)] : 0}]
    append line " $n"
    incr sum $n
  }
  puts $handle "$line $sum"
}
puts $handle "\nlockup chain instance from to"
foreach lockup $lockups {
  lassign $lockup chain name from to
  puts $handle "lockup $chain $name $from $to"
}
puts $handle "\ncreated group gates: [llength $created_gates]"
foreach name $created_gates {
  puts $handle "gate $name"
}
puts $handle "\nscan-out cells"
foreach cell $scan_out_cells {
  puts $handle "scan_out [join $cell { }]"
}
puts $handle "\nexcluded flops"
foreach item $excluded {
  puts $handle "excluded [lindex $item 1] ([lindex $item 2])"
}
close $handle
puts "SCAN flops $total, chain length $shortest to $longest, lockups [llength $lockups],\
  excluded [llength $excluded], gates created [llength $created_gates]"

write_db $scan_dir/stitch.odb
