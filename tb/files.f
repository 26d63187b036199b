rtl/mau_clock_gate.sv
rtl/mau_sram_256x128.sv
rtl/mau_sram_256x64.sv
rtl/mau_regfile_128x64.sv
rtl/mau_synchronizer.sv
rtl/mau_reset_sync.sv
rtl/mau_sram_64x256.sv
rtl/mau_key_crossbar.sv
rtl/mau_key_hash.sv
rtl/mau_tag_compare.sv
rtl/mau_action_unit.sv
rtl/mau_action_step.sv
rtl/mau_state_unit.sv
rtl/mau_lane.sv
rtl/mau_stage_config.sv
rtl/mau_table_sweep.sv
rtl/mau_stage.sv
rtl/mau_flow_hash.sv
rtl/mau_front_end.sv
rtl/mau_scoreboard.sv
rtl/mau_issue_rules.sv
rtl/mau_replay_queue.sv
rtl/mau_issue.sv
rtl/mau_egress.sv
rtl/mau_command_unit.sv
rtl/mau_ring_node.sv
rtl/mau_top.sv
model/macros/fakeram7_64x256.v
model/macros/fakeram_256x128.v
model/macros/fakeram_256x64.v
model/macros/fakeregfile_128x64.v
model/mau_ref_pkg.sv
tb/mau_tb_pkg.sv
tb/mau_top_tb.sv
