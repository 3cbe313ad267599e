yosys -import

package require json

set platform $::env(PLATFORM_DIR)
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out build/flow

# BLACK BOXES FROM LIBERTY
read_liberty -lib $cell_lib
read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -lib $sram_ref/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram_ref/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# SOURCES
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set includes {}
foreach folder [dict get $design inc] {
  lappend includes -I $folder
}
read_slang --top $top {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# Supply and filler pads have no pins and must survive optimisation.
select -module $top t:sg13g2_IOPad*
setattr -set keep 1
select -clear

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
synth -top $top -run fine:
chformal -remove
renames -wire
opt -purge

# MAPPING
# Cells are mapped from the core library alone, so no pad can stand in for a
# buffer. The gating, hold and drive-2 flop cells are barred as in the kit's
# flow settings.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
techmap -map $platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay against the core_clk period (8,695 ps), driven by a
# mid-size buffer. Its buffer trees are removed again at the floorplan.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script flow/abc.script -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D 8695

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS AND NETLIST
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
