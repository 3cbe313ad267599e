# MACRO LOOKUP
# SRAMs are found by master and sorted by instance name, which carries the
# bank and index from the RTL hierarchy.
proc srams {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set write_bank [srams RM_IHPSG13_1P_512x64_c2_bm_bist *wbank*]
set read_bank [srams RM_IHPSG13_1P_512x64_c2_bm_bist *rbank*]
set deskew [srams RM_IHPSG13_2P_512x32_c2_bm_bist *deskew*]
if {[llength $write_bank] != 6 || [llength $read_bank] != 4 || [llength $deskew] != 2} {
  error "expected 6 write-bank, 4 read-bank and 2 deskew SRAMs, found [llength $write_bank], [llength $read_bank] and [llength $deskew]"
}

# Coordinates are from the core's south-west corner and snap up to the site
# and row grid. The location is the lower-left corner of the turned macro.
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
proc place_sram {name x y orientation} {
  global core_origin
  set x [expr {$core_origin + $x}]
  set y [expr {$core_origin + [snap $y 3.78]}]
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

# PORTRAIT PAIRS
# The 1P SRAM has every signal pin on its south edge. Turned R90 its pins face
# east, turned R270 they face west, so each pair faces a 120 um channel that
# holds its bank registers. Pairs stand back to back, 20 um apart.
set sram_long 784.48
set sram_short 191.34
set channel 120.0
set pair_step [expr {2 * $sram_short + $channel + 20.0}]
proc place_pairs {names x0 y} {
  global sram_short channel pair_step
  foreach {west east} $names {
    set west_x [snap $x0 0.48]
    place_sram $west $west_x $y R90
    place_sram $east [snap [expr {$west_x + $sram_short + $channel}] 0.48] $y R270
    set x0 [expr {$x0 + $pair_step}]
  }
}

# Write bank under the 200 um lane strip, read bank above the deskew band and
# the 130 um receiver band, both 150 um from the host strip on the west edge.
set west_strip 150.0
place_pairs $write_bank $west_strip [expr {$core_side - 200.0 - $sram_long}]
place_pairs $read_bank $west_strip 370.0

# DESKEW
# The 2P SRAMs lie along the south edge, mirrored so that their pins face the
# receivers to the north.
set deskew_long 685.49
place_sram [lindex $deskew 0] [snap $west_strip 0.48] 20.0 MX
place_sram [lindex $deskew 1] [snap [expr {$west_strip + $deskew_long + 40.0}] 0.48] 20.0 MX

# ROWS
# Rows are cut 40 um around every macro, which keeps cells out of the halos.
cut_rows -halo_width_x 40 -halo_width_y 40

# KEEP-OUT
# The south-east square of side W/4 holds no cells, macros, signal routing or
# grid below TopMetal2: its rows are cut back and Metal1 to TopMetal1 are
# obstructed over it.
set keepout [list [expr {$core_end - $keepout_side}] $core_origin $core_end [expr {$core_origin + $keepout_side}]]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
# A row's supply rails straddle its edges by 0.22 um, so the row that starts
# at the keep-out's north edge is cut too, which keeps its rail outside.
set rail_margin [expr {round(1.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ky2 + $rail_margin || [$box yMax] <= $ky1 || [$box xMax] <= $kx1} continue
  set name [$row getName]
  set site [$row getSite]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set sites [expr {($kx1 - $origin_x) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx1 $ky1 $kx2 $ky2
}
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
