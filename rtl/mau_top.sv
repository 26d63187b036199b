// Kalisz-MAU top: reset synchronizers, issue, four match-action stages, egress, command unit and ring node.
module mau_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   ing_valid,
  output logic [1:0]   ing_ready,
  input  logic [255:0] ing_data0,
  input  logic [255:0] ing_data1,
  output logic [1:0]   egr_valid,
  input  logic [1:0]   egr_ready,
  output logic [255:0] egr_data0,
  output logic [255:0] egr_data1,
  input  logic [15:0]  ring_in,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out,
  output logic         ring_out_valid,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_ring_in,   // read by the ring-domain chain, stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic         scan_ring_out
);

  // RESETS
  // The synchronizers feed one register level of copies, one for each region of the die, so
  // no reset net crosses the die inside a cycle. All copies switch in the same cycle, and a
  // domain is in reset while its copies are high.
  logic       core_reset_synced;
  logic       ring_reset_synced;
  logic       core_reset_issue;
  logic       core_reset_egress;
  logic       core_reset_command;
  logic       ring_reset;
  logic       ring_reset_command;
  logic [3:0] stage_reset_n;

  mau_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset_synced)
  );

  mau_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset_synced)
  );

  always_ff @(posedge core_clk) begin
    core_reset_issue <= core_reset_synced;
    core_reset_egress <= core_reset_synced;
    core_reset_command <= core_reset_synced;
    stage_reset_n <= {4{!core_reset_synced}};
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_reset_synced;
  end

  // The command unit's copy falls one ring cycle after the node leaves reset, so the core sees
  // the node's request raised in reset while it still sees the reset.
  always_ff @(posedge ring_clk) begin
    ring_reset_command <= ring_reset_synced || ring_reset;
  end

  // FREEZE DISTRIBUTION
  // Every frozen section sees freeze one register after the request. The egress gets one
  // more register, which marks the cycles where stage 3 shows a held output.
  logic       freeze_request;
  logic       freeze_issue;
  logic [3:0] freeze_stage;
  logic       freeze_delayed;

  always_ff @(posedge core_clk) begin
    if (core_reset_issue) begin
      freeze_issue <= 1'b0;
    end else begin
      freeze_issue <= freeze_request;
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_freeze_stage
    always_ff @(posedge core_clk) begin
      if (!stage_reset_n[stage]) begin
        freeze_stage[stage] <= 1'b0;
      end else begin
        freeze_stage[stage] <= freeze_request;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_egress) begin
      freeze_delayed <= 1'b0;
    end else begin
      freeze_delayed <= freeze_stage[3];
    end
  end

  // ISSUE
  logic         hold_ingress;
  logic         drained;
  logic         token_request;
  logic [255:0] token_data;
  logic         token_accept;
  logic [27:0]  flow_key_mask;
  logic [31:0]  divert_count;
  logic [7:0]   stage_release;

  logic [1:0]   lane_valid [5];
  logic [1:0]   lane_token [5];
  logic [255:0] lane_data0 [5];
  logic [255:0] lane_data1 [5];

  mau_issue u_issue (
    .core_clk       (core_clk),
    .reset          (core_reset_issue),
    .scan_en        (scan_en),
    .freeze         (freeze_issue),
    .ing_valid      (ing_valid),
    .ing_data0      (ing_data0),
    .ing_data1      (ing_data1),
    .ing_ready      (ing_ready),
    .flow_key_mask  (flow_key_mask),
    .hold_ingress   (hold_ingress),
    .drained        (drained),
    .token_request  (token_request),
    .token_data     (token_data),
    .token_accept   (token_accept),
    .stage_release  (stage_release),
    .issue_valid    (lane_valid[0]),
    .issue_token    (lane_token[0]),
    .issue_data0    (lane_data0[0]),
    .issue_data1    (lane_data1[0]),
    .divert_count   (divert_count)
  );

  // STAGES
  mau_stage u_stage0 (
    .core_clk    (core_clk),
    .core_rst_n  (stage_reset_n[0]),
    .freeze      (freeze_stage[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .in_valid    (lane_valid[0]),
    .in_token    (lane_token[0]),
    .in_data0    (lane_data0[0]),
    .in_data1    (lane_data1[0]),
    .out_valid   (lane_valid[1]),
    .out_token   (lane_token[1]),
    .out_data0   (lane_data0[1]),
    .out_data1   (lane_data1[1]),
    .release_out (stage_release[1:0]),
    .scan_out    (scan_out[3:0])
  );

  mau_stage u_stage1 (
    .core_clk    (core_clk),
    .core_rst_n  (stage_reset_n[1]),
    .freeze      (freeze_stage[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .in_valid    (lane_valid[1]),
    .in_token    (lane_token[1]),
    .in_data0    (lane_data0[1]),
    .in_data1    (lane_data1[1]),
    .out_valid   (lane_valid[2]),
    .out_token   (lane_token[2]),
    .out_data0   (lane_data0[2]),
    .out_data1   (lane_data1[2]),
    .release_out (stage_release[3:2]),
    .scan_out    (scan_out[7:4])
  );

  mau_stage u_stage2 (
    .core_clk    (core_clk),
    .core_rst_n  (stage_reset_n[2]),
    .freeze      (freeze_stage[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .in_valid    (lane_valid[2]),
    .in_token    (lane_token[2]),
    .in_data0    (lane_data0[2]),
    .in_data1    (lane_data1[2]),
    .out_valid   (lane_valid[3]),
    .out_token   (lane_token[3]),
    .out_data0   (lane_data0[3]),
    .out_data1   (lane_data1[3]),
    .release_out (stage_release[5:4]),
    .scan_out    (scan_out[11:8])
  );

  mau_stage u_stage3 (
    .core_clk    (core_clk),
    .core_rst_n  (stage_reset_n[3]),
    .freeze      (freeze_stage[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .in_valid    (lane_valid[3]),
    .in_token    (lane_token[3]),
    .in_data0    (lane_data0[3]),
    .in_data1    (lane_data1[3]),
    .out_valid   (lane_valid[4]),
    .out_token   (lane_token[4]),
    .out_data0   (lane_data0[4]),
    .out_data1   (lane_data1[4]),
    .release_out (stage_release[7:6]),
    .scan_out    (scan_out[15:12])
  );

  // EGRESS
  logic         token_done;
  logic [127:0] token_result;

  mau_egress u_egress (
    .clk            (core_clk),
    .reset          (core_reset_egress),
    .scan_en        (scan_en),
    .freeze_delayed (freeze_delayed),
    .stage_valid    (lane_valid[4]),
    .stage_token    (lane_token[4]),
    .stage_data0    (lane_data0[4]),
    .stage_data1    (lane_data1[4]),
    .egr_ready      (egr_ready),
    .egr_valid      (egr_valid),
    .egr_data0      (egr_data0),
    .egr_data1      (egr_data1),
    .freeze_request (freeze_request),
    .token_done     (token_done),
    .token_result   (token_result)
  );

  // COMMAND CROSSINGS
  logic         command_request;
  logic [3:0]   command_op;
  logic [15:0]  command_address;
  logic [127:0] command_data;
  logic         command_acknowledge;
  logic         completion_request;
  logic         completion_dropped;
  logic [127:0] completion_data;
  logic         completion_acknowledge;

  mau_command_unit u_command_unit (
    .clk                    (core_clk),
    .reset                  (core_reset_command),
    .scan_en                (scan_en),
    .ring_reset             (ring_reset_command),
    .command_request        (command_request),
    .command_op             (command_op),
    .command_address        (command_address),
    .command_data           (command_data),
    .command_acknowledge    (command_acknowledge),
    .completion_request     (completion_request),
    .completion_dropped     (completion_dropped),
    .completion_data        (completion_data),
    .completion_acknowledge (completion_acknowledge),
    .flow_key_mask          (flow_key_mask),
    .hold_ingress           (hold_ingress),
    .drained                (drained),
    .token_request          (token_request),
    .token_data             (token_data),
    .token_accept           (token_accept),
    .divert_count           (divert_count),
    .token_done             (token_done),
    .token_result           (token_result)
  );

  mau_ring_node u_ring_node (
    .clk                    (ring_clk),
    .reset                  (ring_reset),
    .scan_en                (scan_en),
    .ring_in                (ring_in),
    .ring_in_valid          (ring_in_valid),
    .ring_out               (ring_out),
    .ring_out_valid         (ring_out_valid),
    .core_reset             (core_reset_command),
    .command_request        (command_request),
    .command_op             (command_op),
    .command_address        (command_address),
    .command_data           (command_data),
    .command_acknowledge    (command_acknowledge),
    .completion_request     (completion_request),
    .completion_dropped     (completion_dropped),
    .completion_data        (completion_data),
    .completion_acknowledge (completion_acknowledge)
  );

  // Ring-domain scan chain is stitched at layout.
  assign scan_ring_out = 1'b0;

endmodule
