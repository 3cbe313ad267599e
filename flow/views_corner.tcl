# CORNER LIBRARIES OF A VIEW SESSION
# Sourced by flow/views.tcl and flow/views_ports.tcl. Each corner gets its
# own session: with several corners loaded, write_timing_model gives every
# model the slow clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views build/views
set_thread_count $::env(THREADS)

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
