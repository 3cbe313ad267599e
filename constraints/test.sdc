source constraints/design_pins.sdc

# TEST CLOCK
create_clock -name test_clk -period 10.0 [get_ports core_clk]

# FORWARDED TEST CLOCK
# In test_mode the wl_clk multiplexer passes test_clk to the wl_clk port.
create_generated_clock -name wl_clk -source [get_ports core_clk] -combinational [get_ports wl_clk]

# READ LANE CLOCK
# The tester holds rl_clk low in test_mode. Lane logic then runs from test_clk
# through the test multiplexers, and deskew port A gets test_clk or no clock.
set_case_analysis 0 [get_ports rl_clk]
