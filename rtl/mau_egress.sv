// Egress row FIFO with registered lane outputs, the freeze generator and the token completion strobe.
module mau_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         freeze_delayed,      // section freeze one cycle late, in step with stage 3's output
  input  logic [1:0]   stage_valid,
  input  logic [1:0]   stage_token,
  input  logic [255:0] stage_data0,
  input  logic [255:0] stage_data1,
  input  logic [1:0]   egr_ready,
  output logic [1:0]   egr_valid,
  output logic [255:0] egr_data0,
  output logic [255:0] egr_data1,
  output logic         freeze_request,
  output logic         token_done,
  output logic [127:0] token_result
);

  // Rows still written after the occupancy reaches the threshold: the row in stage 3's
  // output register in that cycle and in each of the two cycles the freeze takes to
  // reach the stages (request register, distribution register).
  localparam int FREEZE_LATENCY = 3;
  localparam int DEPTH = FREEZE_LATENCY + 2;
  localparam int THRESHOLD = DEPTH - FREEZE_LATENCY;

  // STAGE 3 OUTPUT QUALIFICATION
  // A frozen stage 3 shows the same row again, so a row counts only in the first cycle.
  logic [1:0] vector_members;
  logic       row_write;

  assign vector_members = stage_valid & ~stage_token;
  assign row_write = !reset && !freeze_delayed && (vector_members != 2'b00);

  // The completion is registered here, at the east end, because the command unit sits
  // near the ring node at the west end and the path crosses the die.
  always_ff @(posedge clk) begin
    if (reset) begin
      token_done <= 1'b0;
    end else begin
      token_done <= !freeze_delayed && stage_token[0];
    end
  end

  always_ff @(posedge clk) begin
    token_result <= stage_data0[127:0];
  end

  // ROW STORAGE
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   occupancy;
  logic [1:0]   row_members [DEPTH];
  logic [255:0] row_data0 [DEPTH];
  logic [255:0] row_data1 [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;

    mau_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write && write_pointer == 3'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [1:0]   members_q;
    logic [255:0] data0_q;
    logic [255:0] data1_q;

    always_ff @(posedge row_clk) begin
      members_q <= vector_members;
      data0_q <= stage_data0;
      data1_q <= stage_data1;
    end

    assign row_members[row] = members_q;
    assign row_data0[row] = data0_q;
    assign row_data1[row] = data1_q;
  end

  // HEAD ROW SELECT
  // Written out so that no pointer value beyond the last row reaches an array index.
  logic [1:0]   head_members;
  logic [255:0] head_data0;
  logic [255:0] head_data1;

  always_comb begin
    head_members = row_members[0];
    head_data0 = row_data0[0];
    head_data1 = row_data1[0];
    for (int row = 1; row < DEPTH; row++) begin
      if (read_pointer == 3'(row)) begin
        head_members = row_members[row];
        head_data0 = row_data0[row];
        head_data1 = row_data1[row];
      end
    end
  end

  // HEAD ROW ADVANCE
  // egr_ready passes through this two-level term alone before it selects the next pointer,
  // occupancy and head row.
  logic [1:0] pending;
  logic       head_free;
  logic       head_load;

  assign head_free = (pending & ~egr_ready) == 2'b00;
  assign head_load = head_free && occupancy != 3'd0;

  // POINTERS AND OCCUPANCY
  // Both next occupancies are formed ahead, so egr_ready only selects between them.
  logic [2:0] occupancy_kept;
  logic [2:0] occupancy_taken;

  assign occupancy_kept = occupancy + 3'(row_write);
  assign occupancy_taken = occupancy_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (row_write) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      occupancy <= head_load ? occupancy_taken : occupancy_kept;
    end
  end

  // FREEZE GENERATOR
  always_ff @(posedge clk) begin
    if (reset) begin
      freeze_request <= 1'b0;
    end else begin
      freeze_request <= occupancy >= 3'(THRESHOLD);
    end
  end

  // OUTPUT REGISTERS
  logic output_clk;

  mau_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  logic [255:0] egr_data0_n;   // held inverted
  logic [255:0] egr_data1_n;   // held inverted

  always_ff @(posedge output_clk) begin
    egr_data0_n <= ~head_data0;
    egr_data1_n <= ~head_data1;
  end

  assign egr_data0 = ~egr_data0_n;
  assign egr_data1 = ~egr_data1_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 2'b00;
    end else if (head_load) begin
      pending <= head_members;
    end else begin
      pending <= pending & ~egr_ready;
    end
  end

  assign egr_valid = pending & {2{!reset}};

  // CHECKS
  // Disabled also while reset is still unknown, before the synchronizer has filled.
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(row_write && !head_load && occupancy == 3'(DEPTH)));

endmodule
