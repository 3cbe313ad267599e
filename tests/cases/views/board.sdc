# Board-level constraints for the hand-off timing models, from the pin timing
# of the interface note (Aalborg-FMT interface, Pin timing), with the board's
# 5 pF load and 1 ns input transition of the chip's own constraints.
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name rl_clk -period 16.666 [get_ports rl_clk]
# The forwarded write clock, divided by two from core_clk in the chip.
create_generated_clock -name wl_clk -source [get_ports core_clk] -divide_by 2 [get_ports wl_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group {core_clk wl_clk} -group {host_clk} -group {rl_clk}

set_load 5.0 [get_ports {host_data[*] host_valid host_ready wl_data[*] wl_clk}]
set_input_transition 1.0 [get_ports {host_data[*] host_valid host_ready rl_data[*] core_clk host_clk rl_clk}]

# Host port: inputs valid 10 ns after the rising host_clk edge and held 2 ns
# after the next; outputs valid at the pad within 12 ns of the edge.
set host_ports [get_ports {host_data[*] host_valid host_ready}]
set_input_delay -clock host_clk -max 10.0 $host_ports
set_input_delay -clock host_clk -min 2.0 $host_ports
set_output_delay -clock host_clk -max 8.0 $host_ports
set_output_delay -clock host_clk -min 0.0 $host_ports

# Read lanes: change between 1.5 and 8.3 ns after the rising rl_clk edge.
set_input_delay -clock rl_clk -max 8.3 [get_ports {rl_data[*]}]
set_input_delay -clock rl_clk -min 1.5 [get_ports {rl_data[*]}]

# Write lanes: the channel chip needs 7.0 ns setup and 1.0 ns hold at wl_clk.
set_output_delay -clock wl_clk -max 7.0 [get_ports {wl_data[*]}]
set_output_delay -clock wl_clk -min -1.0 [get_ports {wl_data[*]}]
# The model relates wl_data to every falling core_clk edge, and the chip
# launches it on every other one, one and a half core periods before the
# rising wl_clk edge that samples it (the hand-off views note, Use of the
# wl_data arcs).
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks wl_clk]
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks wl_clk]
