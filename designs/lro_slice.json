{
  "top": "lro_slice",
  "files": [
    "rtl/lro_pkg.sv",
    "rtl/lro_clock_gate.sv",
    "rtl/lro_sram_64x256.sv",
    "rtl/lro_rf_64x64.sv",
    "rtl/lro_sram_256x128.sv",
    "rtl/lro_slice_in.sv",
    "rtl/lro_lookup.sv",
    "rtl/lro_csum.sv",
    "rtl/lro_ctx_update.sv",
    "rtl/lro_timeout.sv",
    "rtl/lro_buf_mgr.sv",
    "rtl/lro_egress.sv",
    "rtl/lro_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lro_tile_tb",
    "files": [
      "rtl/lro_sync_bit.sv",
      "rtl/lro_sync_reset.sv",
      "rtl/lro_ingress.sv",
      "rtl/lro_bcast.sv",
      "rtl/lro_egress_node.sv",
      "rtl/lro_axi_wr.sv",
      "rtl/lro_cpl.sv",
      "rtl/lro_buf_router.sv",
      "rtl/lro_ahb_regs.sv",
      "rtl/lro_tile.sv",
      "tb/lro_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=mixed"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/interface.rst",
  "model": "model/lro_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lro_slice/setup.tcl",
    "sdc": [
      "constraints/lro_slice.sdc"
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