{
  "top": "mau_stage",
  "files": [
    "rtl/mau_clock_gate.sv",
    "rtl/mau_sram_256x128.sv",
    "rtl/mau_sram_256x64.sv",
    "rtl/mau_regfile_128x64.sv",
    "rtl/mau_key_crossbar.sv",
    "rtl/mau_key_hash.sv",
    "rtl/mau_tag_compare.sv",
    "rtl/mau_action_unit.sv",
    "rtl/mau_action_step.sv",
    "rtl/mau_state_unit.sv",
    "rtl/mau_lane.sv",
    "rtl/mau_stage_config.sv",
    "rtl/mau_table_sweep.sv",
    "rtl/mau_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mau_top_tb",
    "files": [
      "rtl/mau_synchronizer.sv",
      "rtl/mau_reset_sync.sv",
      "rtl/mau_sram_64x256.sv",
      "rtl/mau_flow_hash.sv",
      "rtl/mau_front_end.sv",
      "rtl/mau_scoreboard.sv",
      "rtl/mau_issue_rules.sv",
      "rtl/mau_replay_queue.sv",
      "rtl/mau_issue.sv",
      "rtl/mau_egress.sv",
      "rtl/mau_command_unit.sv",
      "rtl/mau_ring_node.sv",
      "rtl/mau_top.sv",
      "model/mau_ref_pkg.sv",
      "tb/mau_tb_pkg.sv",
      "tb/mau_top_tb.sv"
    ],
    "instance": "dut.u_stage0",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=tables",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_frames",
      "+test=token_replay",
      "+test=mask_change",
      "+test=conflicts +seed=2",
      "+test=backpressure +seed=3",
      "+test=tables +seed=4"
    ],
    "inc": []
  },
  "spec": "doc/plan.rst",
  "model": "model/mau_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mau_stage/config.mk",
    "sdc": [
      "constraints/mau_stage.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
