# SPI
# The SPI pins are sampled on core_clk (test_clk in test_mode) through
# fmt_sync, and spi_sck runs at most at core_clk/8, so each pin only needs to
# reach its first stage within a core_clk period. Hold is meaningless for an
# asynchronous pin.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {spi_cs_n spi_sck spi_mosi}]
set_false_path -hold -from [get_ports {spi_cs_n spi_sck spi_mosi}]

# spi_miso changes at least two core_clk cycles before the next spi_sck rising
# edge, and irq is a level, so both outputs are bounded by one core_clk period
# from their registers. The board has no hold window against either.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {spi_miso irq}]
set_false_path -hold -to [get_ports {spi_miso irq}]
