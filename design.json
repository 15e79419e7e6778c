{
  "top": "douai_rop",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_reset_sync.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_sram_128x64.sv",
    "rtl/therm_sensor.sv",
    "rtl/rop_frag_in.sv",
    "rtl/rop_tile_tags.sv",
    "rtl/rop_fill_evict.sv",
    "rtl/rop_resolve.sv",
    "rtl/rop_l2_req.sv",
    "rtl/rop_depth_plane.sv",
    "rtl/rop_depth_lane.sv",
    "rtl/rop_fwd.sv",
    "rtl/rop_ptr_pixel.sv",
    "rtl/rop_ptr_update.sv",
    "rtl/rop_blend_lane.sv",
    "rtl/rop_blend.sv",
    "rtl/rop_pipeline.sv",
    "rtl/rop_writeback.sv",
    "rtl/rop_axi_slave.sv",
    "rtl/rop_regs.sv",
    "rtl/rop_counters.sv",
    "rtl/rop_sensor_if.sv",
    "rtl/douai_rop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_axi",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_sens",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sens_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "douai_rop_tb",
    "files": [
      "tb/rop_sram_probe_pkg.sv",
      "tb/therm_sensor_env_pkg.sv",
      "tb/douai_rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=same_address",
      "+test=pointer_cases",
      "+test=misses",
      "+test=commands",
      "+test=axi",
      "+test=resets",
      "+test=sensor",
      "+test=short_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ropmodel/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "therm_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_opaque_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
