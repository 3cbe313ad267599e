source constraints/design_pins.sdc

# CORE CLOCK
create_clock -name core_clk -period 8.695 [get_ports core_clk]

# WRITE LANE CLOCKS
# wl_clk is forwarded: the divider's output reaches the wl_clk port through
# the test multiplexer and the output pad, and wl_data is timed against it there.
create_generated_clock -name wl_clk -source [get_ports core_clk] -divide_by 2 [get_ports wl_clk]
# wl_qclk is the divider state sampled on the falling core_clk edge. It is
# created on the test multiplexer after that register, because the tree
# builder fails on a clock created on a register output.
create_generated_clock -name wl_qclk -source [get_ports core_clk] -edges {2 4 6} [get_pins $wl_qclk_pin]

# HOST CLOCK
create_clock -name host_clk -period 20.0 [get_ports host_clk]

# READ LANE CLOCK
create_clock -name rl_clk -period 16.666 [get_ports rl_clk]

# CLOCK CROSSINGS
# The three input clocks have no phase relation. The groups keep their paths
# (-allow_paths) so that each crossing below keeps a bound.
set_clock_groups -asynchronous -allow_paths \
  -group {core_clk wl_clk wl_qclk} \
  -group {host_clk} \
  -group {rl_clk}

# Host FIFO Gray pointers and reset requests cross between host_clk and
# core_clk through two-flop synchronisers. Their delay is bounded to less than
# one core_clk period so that a sampled pointer moves by one code at most, and
# hold is not checked across the asynchronous boundary.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# Deskew slot flags and reset requests cross between rl_clk and core_clk by
# toggle synchronisers, bounded like the host crossings.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rl_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rl_clk]
set_false_path -hold -from [get_clocks rl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rl_clk]

# Scan chains pass from lane flops to host flops through lockup latches. No
# functional path joins rl_clk and host_clk, so these links are bounded like
# the crossings above and their hold is left to the shift mode. No chain
# passes from host to lane flops.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rl_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks rl_clk] -to [get_clocks host_clk]
