module mau_reset_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 10;
  localparam int ANSWER_LIMIT = 6000;             // core cycles
  localparam int SWEEP_CYCLES = 264;

  localparam logic [3:0] CFG_READ = 4'h2;
  localparam logic [3:0] ST_READ = 4'h8;
  localparam logic [3:0] REFUSED = 4'hA;
  localparam logic [3:0] DATA32 = 4'hB;
  localparam logic [3:0] DATA128 = 4'hD;
  localparam logic [3:0] HOP_HOST = 4'hF;
  localparam logic [31:0] ID_VALUE = 32'h4D41_5531;
  localparam logic [31:0] MASK_VALUE = 32'h0FFF_FFFF;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real core_period_ns = 0.943;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns * 1ns);
      core_clk = 1'b1;
      #((core_period_ns - high_ns) * 1ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(1.777ns);
    forever begin
      ring_clk = 1'b1;
      #(2.5ns);
      ring_clk = 1'b0;
      #(2.5ns);
    end
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [1:0]   ing_ready;
  logic [1:0]   egr_valid;
  logic [255:0] egr_data0;
  logic [255:0] egr_data1;
  logic [15:0]  ring_in = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out;
  logic         ring_out_valid;
  logic [15:0]  scan_out;
  logic         scan_ring_out;

  mau_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .ing_valid      (2'b00),
    .ing_ready      (ing_ready),
    .ing_data0      (256'h0),
    .ing_data1      (256'h0),
    .egr_valid      (egr_valid),
    .egr_ready      (2'b11),
    .egr_data0      (egr_data0),
    .egr_data1      (egr_data1),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // ERRORS
  int errors = 0;
  bit armed = 1'b0;
  longint core_cycle = 0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR core cycle %0d: %s", core_cycle, text);
    end
  endfunction

  // HOST REQUESTS
  // A request is open until answered. One whose header reached the node before a ring reset that it
  // has not been answered by is stale, and a stale request must get no answer.
  typedef struct {
    logic [3:0] command;
    logic [15:0] address;
    bit open;
    bit stale;
    int answers;
    longint start_edge;
  } request_t;

  request_t requests [int];
  int next_tag = 0;
  int sent_requests = 0;
  logic [15:0] transmit [$];
  int answered = 0;
  int refused = 0;
  int lost = 0;
  int cut = 0;

  function automatic int send_request(logic [3:0] command, logic [15:0] address);
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    sent_requests++;
    requests[tag] = '{command: command, address: address, open: 1'b1, stale: 1'b0, answers: 0,
                      start_edge: -1};
    transmit.push_back({4'h0, command, 8'(tag)});
    transmit.push_back(address);
    transmit.push_back(16'hxxxx);     // frame end
    return tag;
  endfunction

  function automatic int open_count();
    int count = 0;
    foreach (requests[tag]) begin
      if (requests[tag].open && !requests[tag].stale) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void check_answer(logic [15:0] words [$]);
    int tag;
    logic [3:0] kind;
    logic [31:0] value;
    kind = words[0][11:8];
    tag = int'(words[0][7:0]);
    if (words[0][15:12] !== HOP_HOST) begin
      report_error($sformatf("answer header %h not addressed to the host", words[0]));
      return;
    end
    if (!requests.exists(tag)) begin
      report_error($sformatf("answer for tag %0d that was never sent", tag));
      return;
    end
    requests[tag].answers++;
    if (requests[tag].answers > 1) begin
      report_error($sformatf("tag %0d answered twice", tag));
    end
    if (requests[tag].stale) begin
      report_error($sformatf("tag %0d answered after a ring reset", tag));
    end
    requests[tag].open = 1'b0;
    if (kind == REFUSED) begin
      refused++;
      return;
    end
    answered++;
    if (requests[tag].command == CFG_READ) begin
      value = {words[1], words[2]};
      if (kind !== DATA32 || words.size() != 3) begin
        report_error($sformatf("tag %0d: %0d words of kind %h for a register read", tag, words.size(), kind));
      end else if (requests[tag].address[11:0] == 12'h001 && value !== ID_VALUE) begin
        report_error($sformatf("tag %0d: ID read gave %h", tag, value));
      end else if (requests[tag].address[11:0] == 12'h000 && value !== MASK_VALUE) begin
        report_error($sformatf("tag %0d: mask read gave %h", tag, value));
      end
    end else if (kind !== DATA128 || words.size() != 9) begin
      report_error($sformatf("tag %0d: %0d words of kind %h for a state read", tag, words.size(), kind));
    end
  endfunction

  // RING DRIVER AND MONITOR
  logic [15:0] receive_words [$];
  longint ring_edge = 0;
  bit frame_start = 1'b1;

  always @(posedge ring_clk) begin
    ring_edge++;

    // A header driven at an edge is taken two edges later, so a reset seen there or later loses it.
    if (dut.ring_reset === 1'b1) begin
      foreach (requests[tag]) begin
        if (requests[tag].open && !requests[tag].stale && requests[tag].start_edge >= 0
            && requests[tag].start_edge <= ring_edge - 2) begin
          requests[tag].stale = 1'b1;
          lost++;
        end
      end
    end

    if (armed) begin
      if ($isunknown(ring_out_valid)) begin
        report_error("ring_out_valid unknown");
      end else if (ring_out_valid && $isunknown(ring_out)) begin
        report_error($sformatf("ring_out carries unknown bits %h", ring_out));
      end
    end
    // A ring reset cuts an answer on ring_out, and the host drops the short frame.
    if (ring_out_valid === 1'b1) begin
      receive_words.push_back(ring_out);
    end else if (receive_words.size() > 0) begin
      if (dut.ring_reset === 1'b1) begin
        cut++;
      end else begin
        check_answer(receive_words);
      end
      receive_words.delete();
    end

    if (transmit.size() > 0 && !$isunknown(transmit[0])) begin
      if (frame_start) begin
        requests[int'(transmit[0][7:0])].start_edge = ring_edge;
      end
      frame_start = 1'b0;
      ring_in_valid <= 1'b1;
      ring_in <= transmit.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in <= 16'h0000;
      if (transmit.size() > 0) begin
        void'(transmit.pop_front());
        frame_start = 1'b1;
      end
    end
  end

  // CROSSING CHECKS
  // Each command that the node sends is copied by the core at most once and never with unknown
  // bits, and each completion that the core raises is kept by the node at most once.
  logic [147:0] sent_command;
  bit           sent_valid = 1'b0;
  bit           sent_copied = 1'b0;
  int           sends = 0;
  int           copies = 0;
  int           raises = 0;
  int           kept_raise = -1;
  int           kept = 0;
  int           raises_at_copy = 0;
  logic         completion_request_last = 1'b0;

  always @(posedge ring_clk) begin
    if (dut.u_ring_node.command_send === 1'b1) begin
      sends++;
      #(0.1ns);
      sent_command = {dut.u_ring_node.command_op, dut.u_ring_node.command_address,
                      dut.u_ring_node.command_data};
      sent_valid = 1'b1;
      sent_copied = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (armed && dut.u_ring_node.completion_capture === 1'b1 && dut.u_ring_node.completion_kept === 1'b1) begin
      kept++;
      if (raises == kept_raise) begin
        report_error("the node kept one completion twice");
      end else if (!sent_copied || raises <= raises_at_copy) begin
        report_error("the node kept a completion raised before the core copied its command");
      end
      kept_raise = raises;
      if (!dut.u_ring_node.completion_dropped && $isunknown(dut.u_ring_node.completion_data)) begin
        report_error("the node kept a completion with unknown data");
      end
    end
    if (armed && ($isunknown(dut.u_ring_node.command_request) || $isunknown(dut.u_ring_node.completion_acknowledge)
                  || $isunknown(dut.u_ring_node.completion_capture))) begin
      report_error("ring side of the crossing unknown");
    end
  end

  always @(posedge core_clk) begin
    logic [147:0] copied;
    core_cycle++;
    if (armed && ($isunknown(dut.u_command_unit.command_capture)
                  || $isunknown(dut.u_command_unit.command_acknowledge)
                  || $isunknown(dut.u_command_unit.completion_request))) begin
      report_error("core side of the crossing unknown");
    end
    if (dut.u_command_unit.command_capture === 1'b1) begin
      copies++;
      copied = {dut.u_command_unit.command_op, dut.u_command_unit.command_address,
                dut.u_command_unit.command_data};
      if ($isunknown(copied)) begin
        report_error($sformatf("the core copied a command with unknown bits (op %h address %h)",
                               copied[147:144], copied[143:128]));
      end else if (!sent_valid || sent_copied) begin
        report_error($sformatf("the core copied a command (op %h address %h) that the node sent %0d times",
                               copied[147:144], copied[143:128], sent_valid && sent_copied ? 2 : 0));
      end else if (copied !== sent_command) begin
        report_error("the core copied a command other than the node's last");
      end
      sent_copied = 1'b1;
      raises_at_copy = raises;
    end
    if (dut.u_command_unit.completion_request === 1'b1 && completion_request_last !== 1'b1) begin
      raises++;
    end
    completion_request_last = dut.u_command_unit.completion_request;
  end

  // RESETS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(real delay);
    #(delay * 1ns);
  endtask

  // Ring port low for ring_ns, and the core port low for core_ns from core_start after the ring port
  // falls (negative: before it). A length of 0 leaves that port high.
  task automatic reset_pair(real ring_ns, real core_start, real core_ns);
    real ring_fall;
    real core_fall;
    ring_fall = core_start < 0.0 ? -core_start : 0.0;
    core_fall = core_start < 0.0 ? 0.0 : core_start;
    fork
      begin
        if (ring_ns > 0.0) begin
          wait_ns(ring_fall);
          ring_rst_n = 1'b0;
          wait_ns(ring_ns);
          ring_rst_n = 1'b1;
        end
      end
      begin
        if (core_ns > 0.0) begin
          wait_ns(core_fall);
          core_rst_n = 1'b0;
          wait_ns(core_ns);
          core_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    while ((open_count() > 0 || transmit.size() > 0) && waited < limit) begin
      wait_core(1);
      waited++;
    end
    if (open_count() > 0) begin
      foreach (requests[tag]) begin
        if (requests[tag].open && !requests[tag].stale) begin
          report_error($sformatf({"tag %0d (command %h) not answered within %0d cycles: node request %b",
                                  " outstanding %b acknowledge %b, core acknowledge %b accepted %b completion %b"},
                                 tag, requests[tag].command, limit, dut.u_ring_node.command_request,
                                 dut.u_ring_node.outstanding, dut.u_ring_node.completion_acknowledge,
                                 dut.u_command_unit.command_acknowledge, dut.u_command_unit.accepted,
                                 dut.u_command_unit.completion_request));
          requests[tag].open = 1'b0;
        end
      end
    end
  endtask

  // SCENARIO
  // A command is sent, and the resets start after the node raises its request by phase core cycles,
  // so that they meet the command in the crossing, in the core or in the completion crossing. After
  // the table sweep every request that no ring reset made stale must have its answer, and a new
  // register read must be answered with its data.
  int scenarios = 0;

  task automatic scenario(int phase, logic [3:0] command, real ring_ns, real core_start, real core_ns);
    int tag;
    scenarios++;
    if (command == ST_READ) begin
      tag = send_request(ST_READ, 16'h0005);
    end else begin
      tag = send_request(CFG_READ, {4'hF, 12'(scenarios % 2)});
    end
    fork
      begin
        fork
          @(posedge dut.u_ring_node.command_request);
          wait_core(400);
        join_any
        disable fork;
      end
    join
    wait_core(phase);
    reset_pair(ring_ns, core_start, core_ns);

    // a register read that reaches the node in the first cycles after its reset
    repeat (3) @(posedge ring_clk);
    tag = send_request(CFG_READ, {4'hF, 12'((scenarios + 1) % 2)});
    wait_core(SWEEP_CYCLES + 40);
    wait_quiet(ANSWER_LIMIT);
    tag = send_request(CFG_READ, 16'hF001);
    wait_quiet(ANSWER_LIMIT);
  endtask

  // RUN
  initial begin
    int phases [5];
    real gaps [12];
    real starts [8];
    real lates [8];
    int limit;
    int family;
    int count;
    phases = '{0, 3, 8, 16, 40};
    gaps = '{0.0, 2.0, 4.0, 6.0, 8.0, 10.0, 11.0, 12.0, 13.0, 14.0, 16.0, 19.0};
    starts = '{-3.0, -1.0, 0.5, 2.0, 4.0, 5.5, 7.0, 9.0};
    lates = '{-1.0, -3.0, -5.0, -7.0, -9.0, -11.0, -13.0, -15.0};
    limit = 1000;
    family = 0;
    count = 0;
    void'($value$plusargs("scenarios=%d", limit));
    void'($value$plusargs("family=%d", family));

    // Power-up: both ports low together, the core's until after the ring's rises.
    repeat (4) @(posedge ring_clk);
    wait_ns(0.7);
    ring_rst_n = 1'b1;
    wait_ns(3.1);
    core_rst_n = 1'b1;
    wait_core(SWEEP_CYCLES + 40);
    armed = 1'b1;
    void'(send_request(CFG_READ, 16'hF001));
    wait_quiet(ANSWER_LIMIT);

    // A ring reset that ends while the core still sees it, and a core reset that starts gap ns after
    // the ring port rises.
    foreach (gaps[g]) begin
      foreach (phases[p]) begin
        if (count < limit && family inside {0, 1}) begin
          scenario(phases[p], (g + p) % 3 == 0 ? ST_READ : CFG_READ, 6.0, 6.0 + gaps[g], 2.5);
          count++;
        end
      end
    end

    // Overlaps of one and a few cycles of each clock, in both orders.
    foreach (starts[s]) begin
      foreach (phases[p]) begin
        if (count < limit && family inside {0, 2}) begin
          scenario(phases[p], (s + p) % 3 == 0 ? ST_READ : CFG_READ, (s % 2) ? 11.0 : 6.0, starts[s],
                   (p % 2) ? 4.0 : 2.0);
          count++;
        end
      end
    end

    // A short core reset, and a ring reset that starts while the node still sees it.
    foreach (lates[s]) begin
      foreach (phases[p]) begin
        if (count < limit && family inside {0, 4} && p < 3) begin
          scenario(phases[p], (s + p) % 2 == 0 ? ST_READ : CFG_READ, (s % 2) ? 11.0 : 6.0, lates[s], 2.0);
          count++;
        end
      end
    end

    // Each reset alone, and both 60 ns apart, which the rules allowed.
    foreach (phases[p]) begin
      if (count < limit && family inside {0, 3}) begin
        scenario(phases[p], p % 2 ? ST_READ : CFG_READ, 0.0, 0.0, 3.0);
        scenario(phases[p], p % 2 ? CFG_READ : ST_READ, 6.0, 0.0, 0.0);
        scenario(phases[p], CFG_READ, 6.0, 60.0, 3.0);
        count++;
      end
    end

    $display("scenarios %0d: node sends %0d, core copies %0d, completions raised %0d, kept %0d",
             scenarios, sends, copies, raises, kept);
    $display("requests %0d: answered %0d, refused %0d, lost in ring resets %0d, of them cut on ring_out %0d",
             sent_requests, answered, refused, lost, cut);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog on simulated time.
  initial begin
    #(5ms);
    report_error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
