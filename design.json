{
  "top": "zaratite",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/hit_writer.sv",
    "rtl/buffer_control.sv",
    "rtl/road_input.sv",
    "rtl/combination_generator.sv",
    "rtl/han_carlson_adder.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_lane.sv",
    "rtl/chi_square.sv",
    "rtl/fitter.sv",
    "rtl/window_match.sv",
    "rtl/road_warrior.sv",
    "rtl/track_output.sv",
    "rtl/axi_slave.sv",
    "rtl/config_registers.sv",
    "rtl/zaratite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.317,
      "target_ns": 8.317
    },
    {
      "port": "aclk",
      "period_ns": 16.634,
      "target_ns": 16.634
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zaratite_tb",
    "files": [
      "tb/zaratite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall_end",
      "+test=directed",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=protocol",
      "+test=random +seed=3",
      "+test=core_reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zaratite_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/zaratite_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_fit",
    "claimed": 7.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel Prefix Han-Carlson Adder"
    ]
  }
}
