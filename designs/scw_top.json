{
  "top": "scw_top",
  "files": [
    "rtl/scw_pkg.sv",
    "rtl/scw_clock_gate.sv",
    "rtl/scw_sram_64x256.sv",
    "rtl/scw_sram_64x64_2p.sv",
    "rtl/scw_lane_hop.sv",
    "rtl/scw_input_queue.sv",
    "rtl/scw_slice_chains.sv",
    "rtl/scw_tag_table.sv",
    "rtl/scw_sat_add.sv",
    "rtl/scw_window.sv",
    "rtl/scw_accumulate.sv",
    "rtl/scw_slice_drain.sv",
    "rtl/scw_slice.sv",
    "rtl/scw_reset_sync.sv",
    "rtl/scw_slice_reset.sv",
    "rtl/scw_sync.sv",
    "rtl/scw_skid.sv",
    "rtl/scw_router.sv",
    "rtl/scw_flush.sv",
    "rtl/scw_axi_writer.sv",
    "rtl/scw_ahb_slave.sv",
    "rtl/scw_cfg_crossing.sv",
    "rtl/scw_core_regs.sv",
    "rtl/scw_seq_port.sv",
    "rtl/scw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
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
    "top": "scw_tb",
    "files": [
      "tb/scw_tb_pkg.sv",
      "tb/scw_axi_slave.sv",
      "tb/scw_protocol_checks.sv",
      "tb/scw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=repeats",
      "+test=bank_conflict",
      "+test=spill_storm",
      "+test=saturation",
      "+test=tile_done",
      "+test=axi_backpressure",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tile_sequence"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scw_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "scw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/scw_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
