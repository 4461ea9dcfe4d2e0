{
  "top": "appledore_nto",
  "files": [
    "rtl/nto_pkg.sv",
    "rtl/nto_clock_gate.sv",
    "rtl/nto_sync.sv",
    "rtl/nto_reset_sync.sv",
    "rtl/nto_sram_sp.sv",
    "rtl/nto_sram_tp.sv",
    "rtl/nto_reset_ctrl.sv",
    "rtl/nto_ring_node.sv",
    "rtl/nto_ring_bridge.sv",
    "rtl/nto_core_bridge.sv",
    "rtl/nto_registers.sv",
    "rtl/nto_config.sv",
    "rtl/nto_qp_state.sv",
    "rtl/nto_capsule_in.sv",
    "rtl/nto_capsule_buf.sv",
    "rtl/nto_admission.sv",
    "rtl/nto_lid_pool.sv",
    "rtl/nto_context.sv",
    "rtl/nto_builder.sv",
    "rtl/nto_lsq_sched.sv",
    "rtl/nto_entry_fifo.sv",
    "rtl/nto_prp_resp.sv",
    "rtl/nto_cqe_fifo.sv",
    "rtl/nto_matcher.sv",
    "rtl/nto_wr_fifo.sv",
    "rtl/nto_wc_in.sv",
    "rtl/appledore_nto.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "appledore_nto_tb",
    "files": [
      "tb/nto_tb_pkg.sv",
      "tb/nto_bench.sv",
      "tb/appledore_nto_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=pool",
      "+test=slots",
      "+test=stalls",
      "+test=qp_state",
      "+test=errors",
      "+test=lsq",
      "+test=ring",
      "+test=lsq_deep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nto_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "capsule_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NVMe Controller Design, Part 1",
      "NVMe Controller Design: Command Control"
    ]
  }
}
