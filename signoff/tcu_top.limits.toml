# Saalfeld-TCU top level: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# gpu_clk in each mode
[[timing.clock]]
name           = "gpu_clk"
modes          = ["func"]
period_ns      = 0.938
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "gpu_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# clock pin
[[timing.port]]
name      = ["gpu_clk"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.515]
driver    = "BUFx8_ASAP7_75t_R"

# south edge: shader ports
[[timing.port]]
name      = ["tex*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# north edge: L2 and parameter list
[[timing.port]]
name      = ["l2_*", "plist_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

# west edge: reset, tile progress, scan
[[timing.port]]
name      = ["gpu_rst_n", "tile_*", "scan_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

# throughput and hit latency from the workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 11
