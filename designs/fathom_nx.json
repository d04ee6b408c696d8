{
  "top": "fathom_nx",
  "files": [
    "rtl/nx_pkg.sv",
    "rtl/nx_sram_1r1w_128x64.sv",
    "rtl/nx_sram_1rw_128x64.sv",
    "rtl/nx_event_counter.sv",
    "rtl/nx_slice_ingress.sv",
    "rtl/nx_skid_buffer.sv",
    "rtl/nx_scoreboard.sv",
    "rtl/nx_fire_buffer.sv",
    "rtl/nx_fire_stream.sv",
    "rtl/nx_slice_cfg.sv",
    "rtl/nx_slice_status.sv",
    "rtl/nx_slice.sv",
    "rtl/nx_sram_1rw_256x64.sv",
    "rtl/nx_clock_gate.sv",
    "rtl/nx_sync.sv",
    "rtl/nx_clamp.sv",
    "rtl/nx_reset_sync.sv",
    "rtl/nx_vw_output.sv",
    "rtl/nx_fire_merge.sv",
    "rtl/nx_dispatch_lookup.sv",
    "rtl/nx_ready_queues.sv",
    "rtl/nx_engine_pick.sv",
    "rtl/nx_axi_slave.sv",
    "rtl/nx_cfg_regs.sv",
    "rtl/nx_power_seq.sv",
    "rtl/fathom_nx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fathom_nx_tb",
    "files": [
      "tb/nx_model.sv",
      "tb/fathom_nx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_port",
      "+test=merge",
      "+test=errors",
      "+test=backpressure",
      "+test=config",
      "+test=resets",
      "+test=power",
      "+test=pwrloss",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=latency",
      "+test=slice_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/nx_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "nx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fathom_nx/setup.tcl",
    "sdc": [
      "constraints/fathom_nx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
