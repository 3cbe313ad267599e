kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.695

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = ["rl_clk"]
modes = ["func", "mbist"]
period_ns = 16.666

[[timing.clock]]
name = ["wl_clk"]
modes = ["func", "mbist"]
period_ns = 17.39

[[timing.clock]]
name = ["wl_qclk"]
modes = ["func", "mbist"]
period_ns = 17.39

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["wl_clk", "wl_qclk"]
modes = ["shift", "capture"]
period_ns = 20.0
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["host_data", "host_valid", "host_ready"]
modes = ["func", "mbist"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["rl_data"]
modes = ["func", "mbist"]
input_ns = [1.5, 8.3]

[[timing.port]]
name = ["wl_data"]
modes = ["func", "mbist"]
output_ns = [-1.0, 7.0]

[[timing.port]]
name = ["*"]
load_ff = 5000.0

[[goal]]
figure = "c2_throughput"
value = "bench_c2_set_cycles * bench_c2_columns"
max = 8400

[[goal]]
figure = "bench_verify_latency_cycles"
max = 82

[[goal]]
figure = "bench_write_set_cycles"
max = 8694
