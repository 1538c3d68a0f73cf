{
  "top": "cr_slice",
  "files": [
    "rtl/cr_pkg.sv",
    "rtl/cr_bank.sv",
    "rtl/cr_bcast_stage.sv",
    "rtl/cr_clock_gate.sv",
    "rtl/cr_collar.sv",
    "rtl/cr_column.sv",
    "rtl/cr_node_regs.sv",
    "rtl/cr_ring_node.sv",
    "rtl/cr_slice.sv",
    "rtl/cr_sram_256x34.sv",
    "rtl/cr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cr_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/cr_pkg.sv",
      "rtl/cr_bcast.sv",
      "rtl/cr_desc_check.sv",
      "rtl/cr_drain_ctrl.sv",
      "rtl/cr_lane_pack.sv",
      "rtl/cr_late_pick.sv",
      "rtl/cr_linebuf.sv",
      "rtl/cr_map_gen.sv",
      "rtl/cr_mbist.sv",
      "rtl/cr_pass_cut.sv",
      "rtl/cr_reg_copy.sv",
      "rtl/cr_reset_sync.sv",
      "rtl/cr_sched.sv",
      "rtl/cr_stage_seq.sv",
      "rtl/cr_top.sv",
      "tb/cr_fault_pkg.sv",
      "model/cr_model_pkg.sv",
      "tb/cr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=layouts",
      "+test=illegal",
      "+test=staging",
      "+test=parity",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=reset_cross",
      "+test=gated",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cr_model_pkg.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cr_slice/config.mk",
    "sdc": [
      "constraints/cr_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CED for S-boxes of symmetric block ciphers, section 5"
    ]
  }
}
