# MODE
# Functional mode: the test clock and reset bypasses are off and the scan
# multiplexers select functional data.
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
# Deskew port A is clocked from rl_clk in functional operation. MBIST moves it
# to core_clk only while its clock gate is closed, which the mbist mode times.
set_case_analysis 0 [get_pins $deskew_clock_select]

source constraints/common.sdc
source constraints/functional_ports.sdc
