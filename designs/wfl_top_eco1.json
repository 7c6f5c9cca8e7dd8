{
  "top": "wfl_top",
  "files": [
    "build/wfl_top_eco1/src/rtl/wfl_sram_2p_512x32.sv",
    "build/wfl_top_eco1/src/rtl/wfl_clock_gate.sv",
    "build/wfl_top_eco1/src/rtl/wfl_reset_sync.sv",
    "build/wfl_top_eco1/src/rtl/wfl_rec_in.sv",
    "build/wfl_top_eco1/src/rtl/wfl_filter.sv",
    "build/wfl_top_eco1/src/rtl/wfl_expand.sv",
    "build/wfl_top_eco1/src/rtl/wfl_lane.sv",
    "build/wfl_top_eco1/src/rtl/wfl_sweep.sv",
    "build/wfl_top_eco1/src/rtl/wfl_part.sv",
    "build/wfl_top_eco1/src/rtl/wfl_ingress.sv",
    "build/wfl_top_eco1/src/rtl/wfl_dock.sv",
    "build/wfl_top_eco1/src/rtl/wfl_result_arb.sv",
    "build/wfl_top_eco1/src/rtl/wfl_queue.sv",
    "build/wfl_top_eco1/src/rtl/wfl_class_count.sv",
    "build/wfl_top_eco1/src/rtl/wfl_axi_regs.sv",
    "build/wfl_top_eco1/src/rtl/wfl_sweep_ctrl.sv",
    "build/wfl_top_eco1/src/rtl/wfl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "axi_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfl_tb",
    "files": [
      "build/wfl_top_eco1/src/model/wfl_model.sv",
      "build/wfl_top_eco1/src/tb/wfl_bench.sv",
      "build/wfl_top_eco1/src/tb/wfl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=hazards",
      "+test=lane_fill",
      "+test=two_sets",
      "+test=sweep_cmd",
      "+test=isolated",
      "+test=status",
      "+test=queues",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/wfl_top_eco1/src/model/wfl_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "wfl_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wfl_top/config.tcl",
    "sdc": [
      "constraints/wfl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
