// Scoreboard delay line of in-flight flow indices, with ghosts of diverted vectors and release clears.
module mau_scoreboard #(
  parameter int LINE_DEPTH = 39,
  parameter int STAGES = 4,
  parameter int STAGE_CYCLES = 9,
  parameter int RELEASE_TRANSPORT = 2
) (
  input  logic                control_clk,     // section clock, stopped by freeze
  input  logic                reset,

  input  logic [1:0]          new_valid,
  input  logic [11:0]         new_index0,
  input  logic [11:0]         new_index1,
  input  logic [11:0]         next_index0,     // indices of the pair that follows
  input  logic [11:0]         next_index1,
  input  logic                pair_taken,      // the following pair moves in at this edge
  output logic [1:0]          ghost_match,     // per new lane
  output logic [1:0]          real_match,      // per new lane, releases of this cycle taken off

  input  logic [1:0]          issue_new,
  input  logic [1:0]          divert,
  output logic [1:0]          issue_valid,     // real entries at the issue slot
  output logic [1:0]          issue_ghost,     // ghosts at the issue slot
  output logic [1:0]          read_start,      // ghost at the read position
  output logic [1:0]          replay_due,      // ghost at the due position
  output logic                empty,

  input  logic [2*STAGES-1:0] stage_release
);

  // Position p holds the entries issued p cycles ago, position 0 being the issue slot. An entry that
  // reaches LINE_DEPTH would take part in no decision, so the line ends one position earlier.
  localparam int READ_POSITION = LINE_DEPTH - 2;
  localparam int DUE_POSITION = LINE_DEPTH - 1;

  function automatic int release_position(input int stage);
    return STAGE_CYCLES * (stage + 1) + RELEASE_TRANSPORT;
  endfunction

  // RELEASE TRANSPORT
  logic [2*STAGES-1:0] release_first;
  logic [2*STAGES-1:0] release_arrived;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      release_first <= '0;
      release_arrived <= '0;
    end else begin
      release_first <= stage_release;
      release_arrived <= release_first;
    end
  end

  // LINE
  logic [LINE_DEPTH-1:0][1:0]       line_real;
  logic [LINE_DEPTH-1:0][1:0]       line_ghost;
  logic [LINE_DEPTH-1:0][1:0][11:0] line_index;
  logic [LINE_DEPTH-1:0][1:0]       released;
  logic [LINE_DEPTH-1:0][1:0]       live_real;

  always_comb begin
    released = '0;
    for (int s = 0; s < STAGES; s++) begin
      released[release_position(s)] = release_arrived[2*s +: 2];
    end
  end

  assign live_real = line_real & ~released;

  logic [1:0][11:0] slot_index;

  assign replay_due = line_ghost[DUE_POSITION];
  assign read_start = line_ghost[READ_POSITION];
  assign slot_index[0] = replay_due[0] ? line_index[DUE_POSITION][0] : new_index0;
  assign slot_index[1] = replay_due[1] ? line_index[DUE_POSITION][1] : new_index1;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      line_real <= '0;
      line_ghost <= '0;
    end else begin
      line_real[0] <= replay_due | issue_new;
      line_ghost[0] <= divert;
      for (int p = 1; p < LINE_DEPTH; p++) begin
        line_real[p] <= live_real[p-1];
        line_ghost[p] <= line_ghost[p-1];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    line_index[0] <= slot_index;
    for (int p = 1; p < LINE_DEPTH; p++) begin
      line_index[p] <= line_index[p-1];
    end
  end

  assign issue_valid = line_real[0];
  assign issue_ghost = line_ghost[0];

  // MATCH VECTORS
  // The compares of the pair's indices against the line are made one cycle ahead and held in registers
  // that shift with the line, so the decision starts from the match bits. On an advance the compares
  // take the indices of the following pair, otherwise the held bits shift and only the entry that
  // enters the issue slot is compared anew.
  // Neighbouring positions alternate in polarity, so a held bit shifts from the flop's inverted output.
  logic [1:0][11:0]                  new_index;
  logic [1:0][11:0]                  next_index;
  logic [1:0][LINE_DEPTH-1:0][1:0]   match;        // even positions held inverted
  logic [1:0][LINE_DEPTH-1:0][1:0]   match_value;
  logic [1:0][LINE_DEPTH-1:0][1:0]   match_next;

  assign new_index[0] = new_index0;
  assign new_index[1] = new_index1;
  assign next_index[0] = next_index0;
  assign next_index[1] = next_index1;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int l = 0; l < 2; l++) begin
        if (pair_taken) begin
          match_next[n][0][l] = (slot_index[l] != next_index[n]);
        end else begin
          match_next[n][0][l] = (slot_index[l] != new_index[n]);
        end
        for (int p = 1; p < LINE_DEPTH; p++) begin
          if (pair_taken) begin
            match_next[n][p][l] = (line_index[p-1][l] == next_index[n]) ^ (p % 2 == 0);
          end else begin
            match_next[n][p][l] = ~match[n][p-1][l];
          end
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    match <= match_next;
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int p = 0; p < LINE_DEPTH; p++) begin
        match_value[n][p] = (p % 2 == 0) ? ~match[n][p] : match[n][p];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      ghost_match[n] = |(match_value[n] & line_ghost);
      real_match[n] = |(match_value[n] & live_real);
    end
  end

  assign empty = !(|line_real) && !(|line_ghost);

`ifndef SYNTHESIS
  // CHECKS
  // A returning replay is checked against the entries that stay in the line with it. The partner it
  // was diverted against sits at the due position with it and leaves next cycle, so that is left out.
  logic [1:0] replay_meets_real;
  logic [1:0] replay_meets_ghost;
  logic [1:0] match_wrong;

  always_comb begin
    replay_meets_real = '0;
    replay_meets_ghost = '0;
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < DUE_POSITION; p++) begin
        for (int l = 0; l < 2; l++) begin
          if (line_index[p][l] == line_index[DUE_POSITION][r]) begin
            replay_meets_real[r] = replay_meets_real[r] | (replay_due[r] & live_real[p][l]);
            replay_meets_ghost[r] = replay_meets_ghost[r] | (replay_due[r] & line_ghost[p][l]);
          end
        end
      end
    end
    match_wrong = '0;
    for (int n = 0; n < 2; n++) begin
      for (int p = 0; p < LINE_DEPTH; p++) begin
        for (int l = 0; l < 2; l++) begin
          if (new_valid[n] && (line_real[p][l] || line_ghost[p][l]) &&
              match_value[n][p][l] != (line_index[p][l] == new_index[n])) begin
            match_wrong[n] = 1'b1;
          end
        end
      end
    end
  end

  match_current : assert property (@(posedge control_clk) disable iff (reset !== 1'b0)
    match_wrong == 2'b00);

  replay_alone : assert property (@(posedge control_clk) disable iff (reset !== 1'b0)
    replay_meets_real == 2'b00 && replay_meets_ghost == 2'b00);

`endif

endmodule
