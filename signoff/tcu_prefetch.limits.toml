# Saalfeld-TCU prefetch partition: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# macro power for IR analysis
[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram7_256x34 = 1.5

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
