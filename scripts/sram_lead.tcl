# One corner a session, since a two-corner session gives a forwarded or
# divided clock the other corner's latency. The lead is the earliest pin
# register's clock arrival less the SRAM port's, at that corner.
set corner $::env(SRAM_LEAD_CORNER)
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(THREADS)

# LIBRARIES
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib

# DESIGN
# Another database can be read with its own SPEF, or with placement estimates
# when SRAM_LEAD_SPEF is empty.
set database [expr {[info exists ::env(SRAM_LEAD_ODB)] ? $::env(SRAM_LEAD_ODB) : "build/flow/final.odb"}]
set spef [expr {[info exists ::env(SRAM_LEAD_SPEF)] ? $::env(SRAM_LEAD_SPEF) : "build/views/aalborg_fmt_$corner.spef"}]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$spef eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
puts "SRAM LEAD $corner database $database, parasitics [expr {$spef eq "" ? "placement estimate" : $spef}]"
source flow/clock_tree.tcl

# LEADS
# Input pins' registers set the hold margin at the SRAM, output pins'
# registers the read window.
set block [ord::get_db_block]
set least(input) 99
set least(output) 99
set below(input) 0
set below(output) 0
set ports 0
foreach inst [$block getInsts] {
  if {![is_macro $inst]} { continue }
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} { continue }
    set clock_pin [get_pins [$inst getName]/${port}_CLK]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} { continue }
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set clock [get_property $clock_pin $property]
    set lead(input) 99
    set lead(output) 99
    set worst(input) ""
    set worst(output) ""
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match ${port}_* $name] || [regexp {CLK|DLY|BIST_EN} $name]} { continue }
      set side [expr {[$iterm isInputSignal] ? "input" : "output"}]
      foreach register [sram_registers $iterm] {
        set pin [register_clock_pin $register]
        if {$pin eq ""} { continue }
        set value [expr {[get_property $pin $property] - $clock}]
        if {$value < $lead($side)} {
          set lead($side) $value
          set worst($side) [get_full_name $pin]
        }
      }
    }
    incr ports
    foreach side {input output} {
      if {$lead($side) >= 99} { continue }
      set least($side) [expr {min($least($side), $lead($side))}]
      if {$lead($side) < 0.9} { incr below($side) }
      puts [format "SRAM LEAD %-4s %-6s %-46s %s  clock %.3f  lead %.3f  %s" $corner $side [$inst getName] $port \
        $clock $lead($side) $worst($side)]
    }
  }
}
foreach side {input output} {
  puts [format "SRAM LEAD %s %s registers: %d core_clk ports, least lead %.3f ns, %d under 0.9 ns" $corner $side \
    $ports $least($side) $below($side)]
}

# VERDICT
# The plan states the lead at the slow corner; the fast corner is reported.
if {$ports != 12} {
  puts "SRAM LEAD FAIL: $ports core_clk SRAM ports found, 12 expected"
  exit 1
}
if {$corner eq "slow"} {
  if {$below(input) + $below(output) > 0} {
    puts [format "SRAM LEAD FAIL: %d input and %d output port leads under 0.9 ns at the slow corner" \
      $below(input) $below(output)]
    exit 1
  }
  puts "SRAM LEAD PASS: every core_clk SRAM port leads its pin registers by 0.9 ns or more at the slow corner"
}
