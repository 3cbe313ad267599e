# HOST PORT
set host_ports [get_ports {host_data[*] host_valid host_ready}]
set_input_delay -clock host_clk -max 10.0 $host_ports
set_input_delay -clock host_clk -min 2.0 $host_ports
set_output_delay -clock host_clk -max 8.0 $host_ports
set_output_delay -clock host_clk -min 0.0 $host_ports

# READ LANES
set_input_delay -clock rl_clk -max 8.3 [get_ports {rl_data[*]}]
set_input_delay -clock rl_clk -min 1.5 [get_ports {rl_data[*]}]

# WRITE LANES
# Timed against the forwarded wl_clk at its own pin.
set_output_delay -clock wl_clk -max 7.0 [get_ports {wl_data[*]}]
set_output_delay -clock wl_clk -min -1.0 [get_ports {wl_data[*]}]

source constraints/spi.sdc

# RESETS
# Each reset pin asserts asynchronously and is released through fmt_reset_sync
# in its domain, so it needs only a bounded delay to the synchroniser and no
# hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n rl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n rl_rst_n}]
