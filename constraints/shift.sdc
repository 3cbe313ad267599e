# MODE
# Scan shift: test_clk on the core_clk pad clocks every domain through the
# test multiplexers, and the group sequencer opens one clock group a cycle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/test.sdc
source constraints/common.sdc
source constraints/test_ports.sdc
