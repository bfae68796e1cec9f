{
  "top": "frdemod",
  "files": [
    "build/b1/rtl/frd_pkg.sv",
    "build/b1/rtl/frd_accum.sv",
    "build/b1/rtl/frd_clock_gate.sv",
    "build/b1/rtl/frd_cordic.sv",
    "build/b1/rtl/frd_frame_out.sv",
    "build/b1/rtl/frd_input.sv",
    "build/b1/rtl/frd_lane.sv",
    "build/b1/rtl/frd_refgen.sv",
    "build/b1/rtl/frd_regfile.sv",
    "build/b1/rtl/frd_reset_sync.sv",
    "build/b1/rtl/frd_ring_node.sv",
    "build/b1/rtl/frd_sched.sv",
    "build/b1/rtl/frd_seen.sv",
    "build/b1/rtl/frd_sincos.sv",
    "build/b1/rtl/frd_sram_1p_256x32.sv",
    "build/b1/rtl/frd_sram_1p_256x48.sv",
    "build/b1/rtl/frd_sram_1p_256x64.sv",
    "build/b1/rtl/frd_sram_2p_256x32.sv",
    "build/b1/rtl/frd_sync.sv",
    "build/b1/rtl/frd_unwrap.sv",
    "build/b1/rtl/frdemod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "frdemod_tb",
    "files": [
      "tb/frdemod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=blanking",
      "+test=backpressure",
      "+test=saturation",
      "+test=long_ramp",
      "+test=calibration",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=short_core_reset",
      "+test=missing",
      "+test=switch_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frdemod_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/frdemod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
