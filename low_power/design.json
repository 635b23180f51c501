{
  "top": "zaratite",
  "files": [
    "build/low_power/src/rtl/reset_synchronizer.sv",
    "build/low_power/src/rtl/clock_gate.sv",
    "build/low_power/src/rtl/sram_2p_512x32.sv",
    "build/low_power/src/rtl/sram_1p_512x32.sv",
    "build/low_power/src/rtl/sram_1p_512x64.sv",
    "build/low_power/src/rtl/hit_writer.sv",
    "build/low_power/src/rtl/buffer_control.sv",
    "build/low_power/src/rtl/road_input.sv",
    "build/low_power/src/rtl/combination_generator.sv",
    "build/low_power/src/rtl/han_carlson_adder.sv",
    "build/low_power/src/rtl/fit_multiplier.sv",
    "build/low_power/src/rtl/fit_lane.sv",
    "build/low_power/src/rtl/chi_square.sv",
    "build/low_power/src/rtl/fitter.sv",
    "build/low_power/src/rtl/window_match.sv",
    "build/low_power/src/rtl/road_warrior.sv",
    "build/low_power/src/rtl/track_output.sv",
    "build/low_power/src/rtl/axi_slave.sv",
    "build/low_power/src/rtl/revision_tie.sv",
    "build/low_power/src/rtl/config_registers.sv",
    "build/low_power/src/rtl/zaratite.sv"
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
      "build/low_power/src/tb/zaratite_tb.sv"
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
    "config": "low_power/low_power.mk",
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
