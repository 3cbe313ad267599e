# MODE
# MBIST runs with functional clocks and the test bypasses off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SCAN DATA PINS
# With scan_en held at 0 every scan flop (sg13g2_sdfrbpq) selects D, so data
# reaching an SCD pin is never captured, but the timer still checks setup there.
# The pins exist only once the scan stage has run, and shift mode times them.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
  # scan data is not captured while scan_en is 0 (see above)
  set_false_path -through $scan_data_pins
}

source constraints/functional.sdc

# DESKEW PORT A CLOCK
# In MBIST both deskew ports run from core_clk, so every SRAM DOUT path is
# timed core_clk to core_clk, and the rl_clk side of the multiplexer is idle.
set_case_analysis 1 [get_pins $deskew_clock_select]

source constraints/common.sdc
source constraints/functional_ports.sdc
