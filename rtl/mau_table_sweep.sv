// Table sweep after a core reset: one address a cycle for 256 cycles.
module mau_table_sweep (
  input  logic       clk,
  input  logic       reset,
  input  logic       freeze,
  input  logic       scan_en,
  output logic       active,
  output logic [7:0] address
);

  logic gated_clk;

  mau_clock_gate u_gate (
    .clk         (clk),
    .enable      ((active && !freeze) || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active <= 1'b1;
      address <= 8'd0;
    end else begin
      active <= address != 8'd255;
      address <= address + 8'd1;
    end
  end

endmodule
