# Moves the head of chain 0 onto the clock of its chain's last flop, a core
# flop, for a run of the floorplan check that must fail on the chain heads.
read_db build/flow/place.odb
set block [ord::get_db_block]
set handle [open build/flow/scan_chains.txt]
set head ""
set tail ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^0 0 (\d+) (\S+)$} $line -> order name]} {
    if {$order == 0} {
      set head $name
    }
    set tail $name
  }
}
close $handle
set head_inst [$block findInst [string map {[ \\[ ] \\]} $head]]
set tail_inst [$block findInst [string map {[ \\[ ] \\]} $tail]]
if {$head_inst eq "NULL" || $tail_inst eq "NULL"} {
  error "chain 0 not found in the placed database"
}
set clock [$head_inst findITerm CLK]
$clock disconnect
$clock connect [[$tail_inst findITerm CLK] getNet]
write_db build/flow/chain_head_off_lane.odb
