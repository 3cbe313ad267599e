# MODE
# MBIST runs with functional clocks and the test bypasses off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/functional.sdc

# DESKEW PORT A CLOCK
# In MBIST both deskew ports run from core_clk, so every SRAM DOUT path is
# timed core_clk to core_clk, and the rl_clk side of the multiplexer is idle.
set_case_analysis 1 [get_pins $deskew_clock_select]

source constraints/common.sdc
source constraints/functional_ports.sdc
