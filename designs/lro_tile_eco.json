{
  "top": "lro_tile",
  "files": [
    "build/eco/src/rtl/lro_pkg.sv",
    "build/eco/src/rtl/lro_clock_gate.sv",
    "build/eco/src/rtl/lro_sram_64x256.sv",
    "build/eco/src/rtl/lro_rf_64x64.sv",
    "build/eco/src/rtl/lro_sram_256x128.sv",
    "build/eco/src/rtl/lro_slice_in.sv",
    "build/eco/src/rtl/lro_lookup.sv",
    "build/eco/src/rtl/lro_csum.sv",
    "build/eco/src/rtl/lro_ctx_update.sv",
    "build/eco/src/rtl/lro_timeout.sv",
    "build/eco/src/rtl/lro_buf_mgr.sv",
    "build/eco/src/rtl/lro_egress.sv",
    "build/eco/src/rtl/lro_slice.sv",
    "build/eco/src/rtl/lro_sync_bit.sv",
    "build/eco/src/rtl/lro_sync_reset.sv",
    "build/eco/src/rtl/lro_ingress.sv",
    "build/eco/src/rtl/lro_bcast.sv",
    "build/eco/src/rtl/lro_egress_node.sv",
    "build/eco/src/rtl/lro_axi_wr.sv",
    "build/eco/src/rtl/lro_cpl.sv",
    "build/eco/src/rtl/lro_buf_router.sv",
    "build/eco/src/rtl/lro_ahb_regs.sv",
    "build/eco/src/rtl/lro_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lro_tile_tb",
    "files": [
      "build/eco/src/tb/lro_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=collide_ooo",
      "+test=timeouts",
      "+test=limits",
      "+test=buffers",
      "+test=backpressure",
      "+test=counterexamples",
      "+test=mixed",
      "+test=eco_marks",
      "+test=eco_corners"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lro_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "lro_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lro_tile/setup.tcl",
    "sdc": [
      "constraints/lro_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
