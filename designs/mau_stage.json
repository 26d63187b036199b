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
    "top": "mau_stage_tb",
    "files": [
      "model/mau_ref_pkg.sv",
      "tb/mau_tb_pkg.sv",
      "tb/mau_stage_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=traffic +seed=2",
      "+test=traffic +seed=3",
      "+test=tables",
      "+test=tables +seed=2",
      "+test=state",
      "+test=state +seed=2",
      "+test=freeze",
      "+test=freeze +seed=2",
      "+test=core_reset",
      "+test=core_reset +seed=2"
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
