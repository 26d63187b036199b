module reset_x_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 40;      // core cycles with both resets low
  localparam int SETTLE_CORE = 8;        // core edges before reset has reached every output gate
  localparam int SETTLE_RING = 4;
  localparam int READY_LIMIT = 1000;     // core cycles for the sweep to end after reset
  localparam int PAIRS = 8;
  localparam int RUN_LIMIT = 4000;       // core cycles in all

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(0.4715ns) core_clk = ~core_clk;

  initial begin
    #(1.3ns);
    forever #(2.5ns) ring_clk = ~ring_clk;
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [1:0]   ing_valid = '0;
  logic [1:0]   ing_ready;
  logic [255:0] ing_data0 = '0;
  logic [255:0] ing_data1 = '0;
  logic [1:0]   egr_valid;
  logic [1:0]   egr_ready = '0;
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
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data0      (ing_data0),
    .ing_data1      (ing_data1),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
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

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle after they change. Data outputs count only while
  // their valid is high.
  int core_edges = 0;
  int ring_edges = 0;
  int errors = 0;
  int delivered = 0;
  int ring_words = 0;

  task automatic miss(string text);
    errors++;
    if (errors <= 10) begin
      $display("X CHECK at %0.3f ns: %s", $realtime, text);
    end
  endtask

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  always @(negedge core_clk) begin
    if (core_edges > SETTLE_CORE) begin
      if ($isunknown(ing_ready)) miss($sformatf("ing_ready is %b", ing_ready));
      if ($isunknown(egr_valid)) miss($sformatf("egr_valid is %b", egr_valid));
      if (egr_valid[0] === 1'b1 && $isunknown(egr_data0)) miss("egr_data0 is unknown while egr_valid[0] is high");
      if (egr_valid[1] === 1'b1 && $isunknown(egr_data1)) miss("egr_data1 is unknown while egr_valid[1] is high");
      delivered += (egr_valid[0] === 1'b1 && egr_ready[0]) + (egr_valid[1] === 1'b1 && egr_ready[1]);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges > SETTLE_RING) begin
      if ($isunknown(ring_out_valid)) miss($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out)) miss($sformatf("ring_out is %h while valid", ring_out));
      ring_words += (ring_out_valid === 1'b1);
    end
  end

  // STIMULUS
  // Reset, the table sweep, a few vector pairs of distinct flows and one configuration read of the top's
  // identity register over the ring, which answers with a three-word frame.
  initial begin
    int waited;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(0.2ns);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;

    waited = 0;
    while (ing_ready !== 2'b11 && waited < READY_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (ing_ready !== 2'b11) begin
      miss($sformatf("ing_ready still %b %0d cycles after reset", ing_ready, READY_LIMIT));
    end

    egr_ready = 2'b11;
    for (int pair = 0; pair < PAIRS; pair++) begin
      @(negedge core_clk);
      ing_valid = 2'b11;
      ing_data0 = {32'h0, {7{32'h1000_0000 + 32'(2 * pair)}}};
      ing_data1 = {32'h0, {7{32'h2000_0000 + 32'(2 * pair + 1)}}};
      @(posedge core_clk);
      while (ing_ready !== 2'b11) @(posedge core_clk);
    end
    @(negedge core_clk);
    ing_valid = 2'b00;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in = 16'h025A;
    @(negedge ring_clk);
    ring_in = 16'hF001;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in = '0;

    while ((delivered < 2 * PAIRS || ring_words < 3) && core_edges < RUN_LIMIT) begin
      @(posedge core_clk);
    end
    if (delivered != 2 * PAIRS) miss($sformatf("%0d of %0d vectors left the egress", delivered, 2 * PAIRS));
    if (ring_words != 3) miss($sformatf("the ring answered with %0d words, not 3", ring_words));

    repeat (20) @(posedge core_clk);
    if (errors > 0) begin
      $error("X CHECK FAIL %0d misses", errors);
    end else begin
      $display("X CHECK PASS %0d core cycles, %0d vectors out, %0d ring words", core_edges, delivered, ring_words);
    end
    $finish;
  end

endmodule
