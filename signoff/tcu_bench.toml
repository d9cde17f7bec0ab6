# ---------------------------------------------------------------------------
# tcu_bench.toml : testbench builds at the other fill-buffer sizes
# ---------------------------------------------------------------------------

# One fill line: the park queue is four deep, so credits run out first.
[[extra_bench]]
top      = "tcu_tb"
files    = ["rtl/tcu_clock_gate.v", "rtl/tcu_sram_256x128.v", "rtl/tcu_sram_256x34.v",
            "rtl/tcu_sram_64x256.v", "rtl/tcu_sram_64x28.v",
            "rtl/tcu_bank_fill_buffer.v", "rtl/tcu_bank_park_queue.v", "rtl/tcu_bank_set_state.v",
            "rtl/tcu_bank_texel_select.v", "rtl/tcu_bank_victim.v",
            "rtl/tcu_pf_expander.v", "rtl/tcu_pf_filter.v", "rtl/tcu_pf_issue.v",
            "rtl/tcu_pf_parser.v", "rtl/tcu_pf_queue.v", "rtl/tcu_pf_staging.v",
            "rtl/tcu_top_bank_arbiter.v", "rtl/tcu_top_candidate.v", "rtl/tcu_top_fill_dist.v",
            "rtl/tcu_top_invalidate.v", "rtl/tcu_top_miss_arbiter.v", "rtl/tcu_top_plist_decoder.v",
            "rtl/tcu_top_port_skid.v", "rtl/tcu_top_prefetch_slot.v", "rtl/tcu_top_replay_slot.v",
            "rtl/tcu_top_reset.v", "rtl/tcu_top_return_xbar.v", "rtl/tcu_top_round_robin.v",
            "rtl/tcu_top_station.v", "rtl/tcu_top_tiles.v",
            "rtl/tcu_bank.v", "rtl/tcu_prefetch.v", "rtl/tcu_top.v",
            "tb/tcu_tb.sv"]
inc      = ["rtl"]
defines  = ["TCU_FILL_LINES=1"]
plusargs = ["+test=dr2", "+test=dr4"]

# Three fill lines: the largest accepted size.
[[extra_bench]]
top      = "tcu_tb"
files    = ["rtl/tcu_clock_gate.v", "rtl/tcu_sram_256x128.v", "rtl/tcu_sram_256x34.v",
            "rtl/tcu_sram_64x256.v", "rtl/tcu_sram_64x28.v",
            "rtl/tcu_bank_fill_buffer.v", "rtl/tcu_bank_park_queue.v", "rtl/tcu_bank_set_state.v",
            "rtl/tcu_bank_texel_select.v", "rtl/tcu_bank_victim.v",
            "rtl/tcu_pf_expander.v", "rtl/tcu_pf_filter.v", "rtl/tcu_pf_issue.v",
            "rtl/tcu_pf_parser.v", "rtl/tcu_pf_queue.v", "rtl/tcu_pf_staging.v",
            "rtl/tcu_top_bank_arbiter.v", "rtl/tcu_top_candidate.v", "rtl/tcu_top_fill_dist.v",
            "rtl/tcu_top_invalidate.v", "rtl/tcu_top_miss_arbiter.v", "rtl/tcu_top_plist_decoder.v",
            "rtl/tcu_top_port_skid.v", "rtl/tcu_top_prefetch_slot.v", "rtl/tcu_top_replay_slot.v",
            "rtl/tcu_top_reset.v", "rtl/tcu_top_return_xbar.v", "rtl/tcu_top_round_robin.v",
            "rtl/tcu_top_station.v", "rtl/tcu_top_tiles.v",
            "rtl/tcu_bank.v", "rtl/tcu_prefetch.v", "rtl/tcu_top.v",
            "tb/tcu_tb.sv"]
inc      = ["rtl"]
defines  = ["TCU_FILL_LINES=3"]
plusargs = ["+test=dr2"]
