{
  "top": "zaratite",
  "files": [
    "build/metal/src/rtl/reset_synchronizer.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/sram_2p_512x32.sv",
    "build/metal/src/rtl/sram_1p_512x32.sv",
    "build/metal/src/rtl/sram_1p_512x64.sv",
    "build/metal/src/rtl/hit_writer.sv",
    "build/metal/src/rtl/buffer_control.sv",
    "build/metal/src/rtl/road_input.sv",
    "build/metal/src/rtl/combination_generator.sv",
    "build/metal/src/rtl/han_carlson_adder.sv",
    "build/metal/src/rtl/fit_multiplier.sv",
    "build/metal/src/rtl/fit_lane.sv",
    "build/metal/src/rtl/chi_square.sv",
    "build/metal/src/rtl/fitter.sv",
    "build/metal/src/rtl/window_match.sv",
    "build/metal/src/rtl/road_warrior.sv",
    "build/metal/src/rtl/track_output.sv",
    "build/metal/src/rtl/axi_slave.sv",
    "build/metal/src/rtl/revision_tie.sv",
    "build/metal/src/rtl/config_registers.sv",
    "build/metal/src/rtl/zaratite.sv"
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
      "build/metal/src/tb/zaratite_tb.sv"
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
      "+test=core_reset +seed=2",
      "+test=track_stall"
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
