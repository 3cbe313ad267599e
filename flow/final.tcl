source flow/setup.tcl
read_db build/flow/antsramtime4.odb

# FILLER CELLS
# The ECO rounds take the fill out. Plain fill only, since the decap cells
# break Metal1 spacing (M1.b). global_connect joins the supply pins of the
# rounds' new cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# SUPPLY TERMINALS
# place_io_terminals gave each supply port one pin box around all of its bond
# pads, which spans the die on TopMetal2. Streamed to the GDS it shorts the
# supplies to each other and to every bond pad. Each supply port gets a pin on
# each of its own bond pads instead.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  set pads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} { lappend pads $iterm }
  }
  if {[llength $pads] == 0} { error "supply port [$bterm getName] has no bond pad" }
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  foreach iterm $pads {
    set box [$iterm getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
  puts "SUPPLY TERMINAL [$bterm getName] on [llength $pads] bond pads"
}

# FINAL VIEWS
# The database, DEF and netlist are written before any parasitic extraction,
# which would drop the router's patches.
write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog build/flow/final.v
write_verilog -include_pwr_gnd build/flow/final_pg.v
