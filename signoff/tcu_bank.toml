# ---------------------------------------------------------------------------
# tcu_bank.toml : sign-off configuration of the bank level
# ---------------------------------------------------------------------------

include = "signoff/tcu_bank.limits.toml"
design  = "designs/tcu_bank.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# routed database after the hold repair
[files]
synth = "build/flow/tcu_bank/results/asap7/tcu_bank/base/1_2_yosys.v"
odb   = "build/flow/tcu_bank/results/asap7/tcu_bank/eco/6_final.odb"
gds   = "build/flow/tcu_bank/results/asap7/tcu_bank/eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

# prefetch SRAMs, for the top-level testbench
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x34"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcu_bank_shift.sdc"]

# The port widths hold four fill lines and sixteen park entries; this size
# has two lines and eight entries, so the top bits stay 0.
[[allow]]
what   = "constant_output"
names  = ["miss_fill_line[1]", "replay_entry[3]"]
reason = "interface width above the built size (FILL_LINES 2, PARK_DEPTH 8)"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name   = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

# Every functional input is launched, and every output captured, by a top
# register at the bank's own end of the strip. The top keeps 40% of the
# period for its register and wire (375 ps), and the bank has the other 60%
# (563 ps, 533 ps after uncertainty) between its pin and its own register.
[[timing.port]]
name      = ["rst_n", "req_*", "rsp_*", "replay_*", "miss_*", "fill_*", "credit_return",
             "pf_*", "idle", "release_*", "oldest_tile", "invalidate"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

# Scan pins run straight to the die's west pins. Outside the bank they take
# the die's west budget (515 ps) and about 100 ps of repeated top wiring to
# the farthest bank (about 360 um on M6 and M7), which leaves 323 ps inside,
# so the first and last flop of each chain must sit near its pins.
[[timing.port]]
name      = ["scan_*"]
input_ns  = [0.0, 0.615]
output_ns = [0.0, 0.615]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0
