{
  "top": "frd",
  "files": [
    "rtl/frd_sync.sv",
    "rtl/frd_reset_sync.sv",
    "rtl/frd_core_reset.sv",
    "rtl/frd_clock_gate.sv",
    "rtl/frd_sram_2p.sv",
    "rtl/frd_cla_block.sv",
    "rtl/frd_coef_add.sv",
    "rtl/frd_lane_csa.sv",
    "rtl/frd_lane_dot.sv",
    "rtl/frd_lane_replica.sv",
    "rtl/frd_lane.sv",
    "rtl/frd_sine_rom.sv",
    "rtl/frd_ramp_ref.sv",
    "rtl/frd_cordic.sv",
    "rtl/frd_result_out.sv",
    "rtl/frd_frame.sv",
    "rtl/frd_core_regs.sv",
    "rtl/frd_apb.sv",
    "rtl/frd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frd_tb",
    "files": [
      "model/frd_model_pkg.sv",
      "tb/frd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset +seed=11",
      "+test=apb_reset +seed=12",
      "+test=reset_min +seed=13",
      "+test=stream +seed=14",
      "+test=lanes +seed=15",
      "+test=frames +seed=16",
      "+test=status +seed=17",
      "+test=saturate +seed=18",
      "+test=core_reset +seed=21",
      "+test=lanes +seed=22",
      "+test=stream +seed=23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
