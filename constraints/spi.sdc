# SPI
# The SPI pins are sampled on core_clk (test_clk in test_mode) through
# fmt_sync. spi_miso changes on the third core_clk edge after a falling
# spi_sck edge reaches the first synchroniser stage, so it is valid at the pad
# at most 8.0 + 3 x 8.695 + 8.0 = 42.1 ns after the falling edge at the pin.
# spi_sck at most core_clk/12, low for at least six core_clk cycles, leaves
# the host 52.2 ns before it samples on the next rising edge. Clock latency
# cancels on these paths, because the pin edge is asynchronous to core_clk.
# Hold is meaningless for an asynchronous pin.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {spi_cs_n spi_sck spi_mosi}]
set_false_path -hold -from [get_ports {spi_cs_n spi_sck spi_mosi}]

# spi_miso from its shift register, within the budget above, and irq, a
# level. The board has no hold window against either.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {spi_miso irq}]
set_false_path -hold -to [get_ports {spi_miso irq}]
