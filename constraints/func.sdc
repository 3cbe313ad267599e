# MODE
# Functional mode: the test clock and reset bypasses are off and the scan
# multiplexers select functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/functional.sdc

# DESKEW PORT A CLOCK
# Deskew port A is clocked from rl_clk in functional operation. MBIST moves it
# to core_clk only while its clock gate is closed, which the mbist mode times.
set_case_analysis 0 [get_pins $deskew_clock_select]

source constraints/common.sdc
source constraints/functional_ports.sdc
