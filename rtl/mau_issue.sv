// Issue section of the top: ingress, flow hash, scoreboard, replay queues and the issue registers.
module mau_issue (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         freeze,

  input  logic [1:0]   ing_valid,
  input  logic [255:0] ing_data0,
  input  logic [255:0] ing_data1,
  output logic [1:0]   ing_ready,

  input  logic [27:0]  flow_key_mask,
  input  logic         hold_ingress,
  output logic         drained,

  input  logic         token_request,
  input  logic [255:0] token_data,
  output logic         token_accept,

  input  logic [7:0]   stage_release,

  output logic [1:0]   issue_valid,
  output logic [1:0]   issue_token,
  output logic [255:0] issue_data0,
  output logic [255:0] issue_data1,
  output logic [31:0]  divert_count
);

  localparam int STAGES = 4;
  localparam int STAGE_CYCLES = 9;
  localparam int RELEASE_TRANSPORT = 2;
  localparam int LINE_DEPTH = STAGES * STAGE_CYCLES + RELEASE_TRANSPORT + 1;
  localparam int SWEEP_CYCLES = 264;

  logic [8:0] sweep_count;
  logic       sweep_running;
  logic       token_starving;                // a token has waited a whole line

  // SECTION CLOCK
  // Reset opens the gate as well, so a reset applies even in a cycle where freeze is still high.
  logic control_clk;

  mau_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (!freeze || reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // FRONT END
  logic         pair_taken;
  logic [1:0]   pair_valid;
  logic [255:0] pair_data0;
  logic [255:0] pair_data1;
  logic [11:0]  pair_index0;
  logic [11:0]  pair_index1;
  logic [11:0]  next_index0;
  logic [11:0]  next_index1;
  logic         front_end_empty;

  mau_front_end u_front_end (
    .core_clk      (core_clk),
    .control_clk   (control_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .freeze        (freeze),
    .ing_valid     (ing_valid),
    .ing_data0     (ing_data0),
    .ing_data1     (ing_data1),
    .ing_ready     (ing_ready),
    .hold_ingress  (hold_ingress),
    .sweep_active  (sweep_running),
    .flow_key_mask (flow_key_mask),
    .pair_taken    (pair_taken),
    .pair_valid    (pair_valid),
    .pair_data0    (pair_data0),
    .pair_data1    (pair_data1),
    .pair_index0   (pair_index0),
    .pair_index1   (pair_index1),
    .next_index0   (next_index0),
    .next_index1   (next_index1),
    .empty         (front_end_empty)
  );

  // SCOREBOARD
  logic [1:0] ghost_match;
  logic [1:0] real_match;
  logic [1:0] issue_new;
  logic [1:0] divert;
  logic [1:0] issue_ghost;
  logic [1:0] read_start;
  logic [1:0] replay_due;
  logic       line_empty;

  mau_scoreboard #(
    .LINE_DEPTH        (LINE_DEPTH),
    .STAGES            (STAGES),
    .STAGE_CYCLES      (STAGE_CYCLES),
    .RELEASE_TRANSPORT (RELEASE_TRANSPORT)
  ) u_scoreboard (
    .control_clk   (control_clk),
    .reset         (reset),
    .new_valid     (pair_valid),
    .new_index0    (pair_index0),
    .new_index1    (pair_index1),
    .next_index0   (next_index0),
    .next_index1   (next_index1),
    .pair_taken    (pair_taken),
    .ghost_match   (ghost_match),
    .real_match    (real_match),
    .issue_new     (issue_new),
    .divert        (divert),
    .issue_valid   (issue_valid),
    .issue_ghost   (issue_ghost),
    .read_start    (read_start),
    .replay_due    (replay_due),
    .empty         (line_empty),
    .stage_release (stage_release)
  );

  // PAIR RULES
  logic [1:0] done;
  logic [1:0] pending;
  logic       token_go;

  assign pending = pair_valid & ~done;

  mau_issue_rules u_rules (
    .pending        (pending),
    .new_index0     (pair_index0),
    .new_index1     (pair_index1),
    .ghost_match    (ghost_match),
    .real_match     (real_match),
    .replay_due     (replay_due),
    .token_request  (token_request),
    .token_starving (token_starving),
    .freeze         (freeze),
    .sweep_active   (sweep_running),
    .token_go       (token_go),
    .issue_new      (issue_new),
    .divert         (divert)
  );

  assign pair_taken = &(~pending | issue_new | divert);
  assign token_accept = token_go && !reset;

  always_ff @(posedge control_clk) begin
    if (reset || pair_taken) begin
      done <= '0;
    end else begin
      done <= done | issue_new | divert;
    end
  end

  // REPLAY QUEUES
  logic [255:0] replay_data0;
  logic [255:0] replay_data1;
  logic [1:0]   queue_empty;

  mau_replay_queue u_queue0 (
    .core_clk      (core_clk),
    .control_clk   (control_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .freeze        (freeze),
    .write_request (issue_ghost[0]),
    .write_data    (issue_data0),
    .read_start    (read_start[0]),
    .read_data     (replay_data0),
    .empty         (queue_empty[0])
  );

  mau_replay_queue u_queue1 (
    .core_clk      (core_clk),
    .control_clk   (control_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .freeze        (freeze),
    .write_request (issue_ghost[1]),
    .write_data    (issue_data1),
    .read_start    (read_start[1]),
    .read_data     (replay_data1),
    .empty         (queue_empty[1])
  );

  // ISSUE REGISTERS
  // The data select uses only the token and the due replays, never the compares. The sources are
  // one-hot, since a token goes only with no replay due, so the select is a plain AND-OR.
  logic         issue_clk0;
  logic         issue_clk1;
  logic [255:0] issue_data0_n;   // held inverted
  logic [255:0] issue_data1_n;   // held inverted
  logic         token_issued;

  mau_clock_gate u_issue_gate0 (
    .clk         (core_clk),
    .enable      (!freeze && (token_go || replay_due[0] || pending[0])),
    .test_enable (scan_en),
    .gated_clk   (issue_clk0)
  );

  mau_clock_gate u_issue_gate1 (
    .clk         (core_clk),
    .enable      (!freeze && (token_go || replay_due[1] || pending[1])),
    .test_enable (scan_en),
    .gated_clk   (issue_clk1)
  );

  logic [1:0] take_pair;

  assign take_pair = ~replay_due & {2{!token_go}};

  always_ff @(posedge issue_clk0) begin
    issue_data0_n <= ~(({256{token_go}} & token_data) | ({256{replay_due[0]}} & replay_data0) |
                       ({256{take_pair[0]}} & pair_data0));
  end

  always_ff @(posedge issue_clk1) begin
    issue_data1_n <= ~(({256{token_go}} & token_data) | ({256{replay_due[1]}} & replay_data1) |
                       ({256{take_pair[1]}} & pair_data1));
  end

  assign issue_data0 = ~issue_data0_n;
  assign issue_data1 = ~issue_data1_n;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      token_issued <= 1'b0;
    end else begin
      token_issued <= token_go;
    end
  end

  assign issue_token = {2{token_issued}};

  // TOKEN STARVING
  logic [5:0] token_wait;

  always_ff @(posedge control_clk) begin
    if (reset || token_go || !token_request) begin
      token_wait <= '0;
      token_starving <= 1'b0;
    end else if (!token_starving) begin
      token_wait <= token_wait + 6'd1;
      token_starving <= (token_wait == 6'(LINE_DEPTH - 1));
    end
  end

  // SWEEP
  always_ff @(posedge control_clk) begin
    if (reset) begin
      sweep_count <= '0;
      sweep_running <= 1'b1;
    end else if (sweep_running) begin
      sweep_count <= sweep_count + 9'd1;
      sweep_running <= (sweep_count != 9'(SWEEP_CYCLES - 1));
    end
  end


  // DIVERT COUNT
  // Counted from the ghosts at the issue slot, one cycle after the decision. The upper part is clocked
  // only on a carry and takes a value prepared in its own register, so no carry runs through all 32
  // bits in one cycle.
  logic [1:0]  diverted;
  logic [8:0]  count_low_sum;
  logic [7:0]  count_low;
  logic [23:0] count_high_n;   // held inverted
  logic [23:0] count_high;
  logic [23:0] count_high_next;
  logic        count_high_clk;

  assign diverted = 2'(issue_ghost[0]) + 2'(issue_ghost[1]);
  assign count_low_sum = {1'b0, count_low} + 9'(diverted);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      count_low <= '0;
    end else begin
      count_low <= count_low_sum[7:0];
    end
  end

  mau_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (reset || (!freeze && count_low_sum[8])),
    .test_enable (scan_en),
    .gated_clk   (count_high_clk)
  );

  always_ff @(posedge count_high_clk) begin
    if (reset) begin
      count_high_n <= '1;
      count_high_next <= 24'd1;
    end else begin
      count_high_n <= ~count_high_next;
      count_high_next <= count_high_next + 24'd1;
    end
  end

  assign count_high = ~count_high_n;

  assign divert_count = {count_high, count_low};

  // DRAIN STATUS
  assign drained = front_end_empty && line_empty && (&queue_empty);

endmodule
