# MODE
# Constraints for the flow's repair steps: functional mode with scan_en left
# free. Repair then buffers the scan-enable net, which case analysis would
# leave as one net of 15,000 pins, and the shift paths share in hold repair.
# Sign-off times each mode with its own file.
set_case_analysis 0 [get_ports test_mode]

source constraints/functional.sdc

# DESKEW PORT A CLOCK
set_case_analysis 0 [get_pins $deskew_clock_select]

source constraints/common.sdc
source constraints/functional_ports.sdc
source constraints/design_pins.sdc
