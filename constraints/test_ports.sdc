# RESETS
# Each domain reset comes straight from its pin in test_mode, held inactive
# through shift and capture so that scan data never resets a domain.
set_case_analysis 1 [get_ports {core_rst_n host_rst_n rl_rst_n}]

# SCAN IN AND OUT
# Scan data enters on rl_data and leaves on wl_data, timed against test_clk.
# The tester drives inputs 1 to 3 ns after its clock edge and strobes outputs
# at the next edge, because an output pad into 5 pF alone takes about 4 ns.
set_input_delay -clock test_clk -max 3.0 [get_ports {rl_data[*]}]
set_input_delay -clock test_clk -min 1.0 [get_ports {rl_data[*]}]
set_output_delay -clock test_clk -max 0.0 [get_ports {wl_data[*]}]
set_output_delay -clock test_clk -min 0.0 [get_ports {wl_data[*]}]

# HOST PORT
set host_ports [get_ports {host_data[*] host_valid host_ready}]
set_input_delay -clock test_clk -max 3.0 $host_ports
set_input_delay -clock test_clk -min 1.0 $host_ports
set_output_delay -clock test_clk -max 0.0 $host_ports
set_output_delay -clock test_clk -min 0.0 $host_ports

source constraints/spi.sdc
