set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views build/views
set_thread_count $::env(THREADS)

# CORNER LIBRARIES
# Each corner gets its own session. With several corners loaded,
# write_timing_model gives every model the slow clock-to-output, which would
# hide hold misses at the top.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib

read_db build/flow/final.odb

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
file mkdir $views
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/aalborg_fmt_$mode.sdc
}

# The test modes need their constraints only.
if {$mode ne "func"} {
  exit
}

# PARASITICS
# The kit's extraction rules with its cut resistances, as sign-off and the
# sixth ECO round read them (flow/extract_signoff.tcl), and each corner's
# capacitance scaled as sign-off scales it: x1.12 slow, x1.0 typical, x0.88
# fast (flow/spef_scale.py). The rules hold one process corner.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal build/flow/views_${corner}_nominal.spef
write_spef $nominal
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
puts [exec python3 flow/spef_scale.py $nominal $factor $views/aalborg_fmt_$corner.spef]
file delete $nominal
read_spef $views/aalborg_fmt_$corner.spef

# TIMING MODEL
write_timing_model -library_name aalborg_fmt_$corner $views/aalborg_fmt_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/aalborg_fmt.lef
}
