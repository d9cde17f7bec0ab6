{
  "top": "tcu_top",
  "files": [
    "rtl/tcu_clock_gate.v",
    "rtl/tcu_sram_256x128.v",
    "rtl/tcu_sram_256x34.v",
    "rtl/tcu_sram_64x256.v",
    "rtl/tcu_sram_64x28.v",
    "rtl/tcu_bank_fill_buffer.v",
    "rtl/tcu_bank_park_queue.v",
    "rtl/tcu_bank_set_state.v",
    "rtl/tcu_bank_texel_channel.v",
    "rtl/tcu_bank_texel_select.v",
    "rtl/tcu_bank_victim.v",
    "rtl/tcu_pf_expander.v",
    "rtl/tcu_pf_filter.v",
    "rtl/tcu_pf_issue.v",
    "rtl/tcu_pf_parser.v",
    "rtl/tcu_pf_queue.v",
    "rtl/tcu_pf_staging.v",
    "rtl/tcu_top_bank_arbiter.v",
    "rtl/tcu_top_candidate.v",
    "rtl/tcu_top_fill_dist.v",
    "rtl/tcu_top_invalidate.v",
    "rtl/tcu_top_miss_arbiter.v",
    "rtl/tcu_top_plist_decoder.v",
    "rtl/tcu_top_port_grant.v",
    "rtl/tcu_top_port_skid.v",
    "rtl/tcu_top_prefetch_slot.v",
    "rtl/tcu_top_replay_slot.v",
    "rtl/tcu_top_reset.v",
    "rtl/tcu_top_return_xbar.v",
    "rtl/tcu_top_round_robin.v",
    "rtl/tcu_top_station.v",
    "rtl/tcu_top_tiles.v",
    "rtl/tcu_bank.v",
    "rtl/tcu_prefetch.v",
    "rtl/tcu_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcu_tb",
    "files": [
      "tb/tcu_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/prefetch_script.hex",
      "tests/cases/prefetch_expect.hex",
      "tests/cases/config_script.hex",
      "tests/cases/config_expect.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=misses",
      "+test=prefetch",
      "+test=config",
      "+test=reset",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3_dr5",
      "+test=dr4",
      "+test=dr6",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcu_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeram7_256x34",
    "tcu_bank",
    "tcu_prefetch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcu_top/config.mk",
    "sdc": [
      "constraints/tcu_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
