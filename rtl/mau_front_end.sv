// Ingress skid register and the two hash stages that bring each vector pair to the issue decision.
module mau_front_end (
  input  logic         core_clk,
  input  logic         control_clk,      // section clock, stopped by freeze
  input  logic         reset,
  input  logic         scan_en,
  input  logic         freeze,

  input  logic [1:0]   ing_valid,
  input  logic [255:0] ing_data0,
  input  logic [255:0] ing_data1,
  output logic [1:0]   ing_ready,
  input  logic         hold_ingress,
  input  logic         sweep_active,
  input  logic [27:0]  flow_key_mask,

  input  logic         pair_taken,       // the decision consumes the pair this cycle
  output logic [1:0]   pair_valid,
  output logic [255:0] pair_data0,
  output logic [255:0] pair_data1,
  output logic [11:0]  pair_index0,
  output logic [11:0]  pair_index1,
  output logic [11:0]  next_index0,      // indices that the pair registers take on the next advance
  output logic [11:0]  next_index1,
  output logic         empty
);

  // STAGE VALIDS
  logic [1:0] skid_valid;
  logic [1:0] stage_valid;
  logic [1:0] partial_valid;
  logic [1:0] transfer;
  logic       skid_full;
  logic       stage_full;
  logic       partial_full;
  logic       pair_full;
  logic       advance_index;
  logic       advance_partial;
  logic       advance_stage;

  assign skid_full = |skid_valid;
  assign stage_full = |stage_valid;
  assign partial_full = |partial_valid;
  assign pair_full = |pair_valid;

  // The ready is a register output through a few gates, so the skid register catches the pair that
  // arrives in a cycle where the stage register cannot move.
  assign ing_ready = {2{!reset && !freeze && !hold_ingress && !sweep_active && !skid_full}};
  assign transfer = ing_valid & ing_ready;

  assign advance_index = pair_taken;
  assign advance_partial = !partial_full || advance_index;
  assign advance_stage = !stage_full || advance_partial;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      skid_valid <= '0;
      stage_valid <= '0;
      partial_valid <= '0;
      pair_valid <= '0;
    end else begin
      skid_valid <= advance_stage ? 2'b00 : (skid_valid | transfer);
      if (advance_stage) begin
        stage_valid <= skid_valid | transfer;
      end
      if (advance_partial) begin
        partial_valid <= stage_valid;
      end
      if (advance_index) begin
        pair_valid <= partial_valid;
      end
    end
  end

  assign empty = !skid_full && !stage_full && !partial_full && !pair_full;

  // DATA CLOCK GATES
  logic skid_clk;
  logic stage_clk;
  logic partial_clk;
  logic index_clk;

  mau_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (!advance_stage && (|transfer)),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  mau_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (!freeze && advance_stage && (skid_full || (|transfer))),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  mau_clock_gate u_partial_gate (
    .clk         (core_clk),
    .enable      (!freeze && advance_partial && stage_full),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  mau_clock_gate u_index_gate (
    .clk         (core_clk),
    .enable      (!freeze && advance_index && partial_full),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  // SKID AND STAGE REGISTERS
  logic [255:0] skid_data0;
  logic [255:0] skid_data1;
  logic [255:0] stage_data0_n;   // held inverted
  logic [255:0] stage_data1_n;   // held inverted
  logic [255:0] stage_data0;
  logic [255:0] stage_data1;

  always_ff @(posedge skid_clk) begin
    skid_data0 <= ing_data0;
    skid_data1 <= ing_data1;
  end

  // The ingress word enters through a NOR with the skid flag, so that the skid register is read from
  // its inverted output and needs no inverter behind it.
  always_ff @(posedge stage_clk) begin
    stage_data0_n <= ({256{skid_full}} & ~skid_data0) | ~({256{skid_full}} | ing_data0);
    stage_data1_n <= ({256{skid_full}} & ~skid_data1) | ~({256{skid_full}} | ing_data1);
  end

  assign stage_data0 = ~stage_data0_n;
  assign stage_data1 = ~stage_data1_n;

  // HASH LANES
  mau_flow_hash u_hash0 (
    .partial_clk   (partial_clk),
    .index_clk     (index_clk),
    .vector_in     (stage_data0),
    .flow_key_mask (flow_key_mask),
    .vector_out    (pair_data0),
    .flow_index    (pair_index0),
    .next_index    (next_index0)
  );

  mau_flow_hash u_hash1 (
    .partial_clk   (partial_clk),
    .index_clk     (index_clk),
    .vector_in     (stage_data1),
    .flow_key_mask (flow_key_mask),
    .vector_out    (pair_data1),
    .flow_index    (pair_index1),
    .next_index    (next_index1)
  );

endmodule
