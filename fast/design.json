{
  "top": "zaratite",
  "files": [
    "build/fast/src/rtl/reset_synchronizer.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/sram_2p_512x32.sv",
    "build/fast/src/rtl/sram_1p_512x32.sv",
    "build/fast/src/rtl/sram_1p_512x64.sv",
    "build/fast/src/rtl/hit_writer.sv",
    "build/fast/src/rtl/buffer_control.sv",
    "build/fast/src/rtl/road_input.sv",
    "build/fast/src/rtl/combination_generator.sv",
    "build/fast/src/rtl/han_carlson_adder.sv",
    "build/fast/src/rtl/fit_multiplier.sv",
    "build/fast/src/rtl/fit_lane.sv",
    "build/fast/src/rtl/chi_square.sv",
    "build/fast/src/rtl/fitter.sv",
    "build/fast/src/rtl/window_match.sv",
    "build/fast/src/rtl/road_warrior.sv",
    "build/fast/src/rtl/track_output.sv",
    "build/fast/src/rtl/axi_slave.sv",
    "build/fast/src/rtl/revision_tie.sv",
    "build/fast/src/rtl/config_registers.sv",
    "build/fast/src/rtl/zaratite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.561,
      "target_ns": 7.561
    },
    {
      "port": "aclk",
      "period_ns": 15.122,
      "target_ns": 15.122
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
      "build/fast/src/tb/zaratite_tb.sv"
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
    "config": "fast/fast.mk",
    "sdc": [
      "constraints/zaratite_fast_func.sdc"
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
