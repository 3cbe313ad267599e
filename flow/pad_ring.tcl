# PAD SITES
# Bond pad (70 um) and seal ring offset (70 um) lie outside the pad rows.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# PAD LOOKUP
# Signal pads are found by the port on their pad pin, supply pads by master
# and side.
set pad_of {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set pad_of [[$iterm getNet] getName] [$inst getName]
  }
}
proc supply_pad {master side} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *_$side [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no $master pad on side $side"
}
proc port_pads {ports} {
  global pad_of
  set names {}
  foreach port $ports {
    lappend names [dict get $pad_of $port]
  }
  return $names
}
proc bus {name first last} {
  set step [expr {$first <= $last ? 1 : -1}]
  set bits {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pads are spread evenly between two row coordinates, in order of rising
# coordinate (west to east, south to north). A pad's location is its lower
# edge along the row, and every pad cell is 80 um wide.
proc place_spread {row pads from to} {
  set pitch [expr {($to - $from) / double([llength $pads])}]
  set i 0
  foreach pad $pads {
    place_pad -row $row -location [expr {round($from + $pitch * ($i + 0.5) - 40.0)}] $pad
    incr i
  }
}

set row_start [expr {140 + 180}]
set row_end [expr {$die_side - 140 - 180}]
set keepout_side [expr {$core_side / 4.0}]

# WEST, HOST PORT
set west [concat \
  [port_pads [bus host_data 0 7]] \
  [supply_pad sg13g2_IOPadVss west] \
  [port_pads {host_ready host_valid}] \
  [supply_pad sg13g2_IOPadVdd west] \
  [port_pads [bus host_data 8 15]]]
place_spread IO_WEST $west $row_start $row_end

# NORTH, WRITE LANES
set north [concat \
  [supply_pad sg13g2_IOPadIOVdd north] \
  [port_pads [bus wl_data 0 7]] \
  [supply_pad sg13g2_IOPadVdd north] \
  [port_pads wl_clk] \
  [supply_pad sg13g2_IOPadVss north] \
  [port_pads [bus wl_data 8 15]]]
place_spread IO_NORTH $north $row_start $row_end

# SOUTH, READ LANES
# Only the two supply pads face the keep-out.
set south [concat \
  [supply_pad sg13g2_IOPadIOVss south] \
  [port_pads [bus rl_data 0 7]] \
  [port_pads rl_clk] \
  [port_pads [bus rl_data 8 15]]]
set keepout_west [expr {$core_end - $keepout_side}]
place_spread IO_SOUTH $south $row_start $keepout_west
place_spread IO_SOUTH [list [supply_pad sg13g2_IOPadVdd south] [supply_pad sg13g2_IOPadVss south]] $keepout_west $row_end

# EAST, CLOCKS, SPI, RESETS AND TEST
# The I/O supplies and the two static test pins face the keep-out.
set east_low [list \
  [supply_pad sg13g2_IOPadIOVss east1] \
  [supply_pad sg13g2_IOPadIOVdd east1] \
  [supply_pad sg13g2_IOPadIOVss east0] \
  [supply_pad sg13g2_IOPadIOVdd east0] \
  {*}[port_pads {scan_en test_mode}]]
set east_high [concat \
  [port_pads {rl_rst_n host_rst_n core_rst_n}] \
  [supply_pad sg13g2_IOPadVss east1] \
  [supply_pad sg13g2_IOPadVdd east1] \
  [port_pads {host_clk core_clk irq spi_miso spi_mosi spi_sck spi_cs_n}] \
  [supply_pad sg13g2_IOPadVss east0] \
  [supply_pad sg13g2_IOPadVdd east0]]
set keepout_north [expr {$core_origin + $keepout_side}]
place_spread IO_EAST $east_low $row_start $keepout_north
place_spread IO_EAST $east_high $keepout_north $row_end

# CORNERS, FILL AND BOND PADS
# The pads' supply pins join by abutment into the ring's four nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_io_terminals */pad
remove_io_rows
