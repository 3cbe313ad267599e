# MODE
# Scan capture: test_clk clocks every domain through the test multiplexers and
# the scan multiplexers select functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/test.sdc
source constraints/common.sdc
source constraints/test_ports.sdc
