{
  "top": "dru_top",
  "files": [
    "rtl/dru_clock_gate.sv",
    "rtl/dru_lane_adder.sv",
    "rtl/dru_lane_centres.sv",
    "rtl/dru_lane_closing.sv",
    "rtl/dru_lane_compare.sv",
    "rtl/dru_lane_compress.sv",
    "rtl/dru_lane_evaluate.sv",
    "rtl/dru_lane_feed.sv",
    "rtl/dru_lane_reduce.sv",
    "rtl/dru_lane_refit.sv",
    "rtl/dru_lane_residual.sv",
    "rtl/dru_lane_return.sv",
    "rtl/dru_lane_round.sv",
    "rtl/dru_lane_sample_sum.sv",
    "rtl/dru_lane_slots.sv",
    "rtl/dru_lane_values.sv",
    "rtl/dru_lane.sv",
    "rtl/dru_capture.sv",
    "rtl/dru_cfg_core.sv",
    "rtl/dru_cfg_fabric.sv",
    "rtl/dru_command.sv",
    "rtl/dru_dest_status.sv",
    "rtl/dru_dispatch.sv",
    "rtl/dru_fetch.sv",
    "rtl/dru_l2_write.sv",
    "rtl/dru_log.sv",
    "rtl/dru_packer.sv",
    "rtl/dru_regs.sv",
    "rtl/dru_regs_ahb.sv",
    "rtl/dru_regs_snapshot_core.sv",
    "rtl/dru_regs_snapshot_fabric.sv",
    "rtl/dru_retire.sv",
    "rtl/dru_row.sv",
    "rtl/dru_sram_256x128.sv",
    "rtl/dru_sram_256x64.sv",
    "rtl/dru_sync.sv",
    "rtl/dru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dru_tb",
    "files": [
      "tb/dru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=formats",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=uncompressed",
      "+test=ecc",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=order",
      "+test=errors",
      "+test=workload",
      "+test=fallback_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dru_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dru_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
