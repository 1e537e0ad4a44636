{
  "top": "vpd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/ray_register.sv",
    "rtl/ray_delay.sv",
    "rtl/event_counter.sv",
    "rtl/multiplier.sv",
    "rtl/product_step.sv",
    "rtl/reciprocal.sv",
    "rtl/stream_in.sv",
    "rtl/view_buffer.sv",
    "rtl/calib_store.sv",
    "rtl/resampler.sv",
    "rtl/seed.sv",
    "rtl/newton.sv",
    "rtl/stream_out.sv",
    "rtl/ring_node.sv",
    "rtl/vpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vpd_tb",
    "files": ["tb/vpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=spacing +case=spacing",
      "+test=scans +case=scans",
      "+test=core_reset +case=core_reset",
      "+test=ring_reset +case=ring_reset",
      "+test=views +case=views",
      "+test=conditioning +case=conditioning",
      "+test=ring +case=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vpd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/vpd.sdc"]},
  "goal": {"figure": "bench_rays_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
