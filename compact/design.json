{
  "top": "zaratite",
  "files": [
    "build/compact/src/rtl/reset_synchronizer.sv",
    "build/compact/src/rtl/clock_gate.sv",
    "build/compact/src/rtl/sram_2p_512x16.sv",
    "build/compact/src/rtl/sram_1p_512x32.sv",
    "build/compact/src/rtl/sram_1p_512x64.sv",
    "build/compact/src/rtl/hit_writer.sv",
    "build/compact/src/rtl/buffer_control.sv",
    "build/compact/src/rtl/road_input.sv",
    "build/compact/src/rtl/combination_generator.sv",
    "build/compact/src/rtl/han_carlson_adder.sv",
    "build/compact/src/rtl/fit_multiplier.sv",
    "build/compact/src/rtl/fit_lane.sv",
    "build/compact/src/rtl/chi_square.sv",
    "build/compact/src/rtl/fitter.sv",
    "build/compact/src/rtl/window_match.sv",
    "build/compact/src/rtl/road_warrior.sv",
    "build/compact/src/rtl/track_output.sv",
    "build/compact/src/rtl/axi_slave.sv",
    "build/compact/src/rtl/revision_tie.sv",
    "build/compact/src/rtl/config_registers.sv",
    "build/compact/src/rtl/zaratite.sv"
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
      "build/compact/src/tb/zaratite_tb.sv"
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
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "compact/compact.mk",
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
