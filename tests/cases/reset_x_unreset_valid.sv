// Stand-in top whose egress valid comes from a register that no reset clears.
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
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  logic [1:0]   held_valid;
  logic [255:0] held_data0;
  logic [255:0] held_data1;

  always_ff @(posedge core_clk) begin
    if (ing_valid != 2'b00) begin
      held_valid <= ing_valid;
      held_data0 <= ing_data0;
      held_data1 <= ing_data1;
    end else if (egr_ready == 2'b11) begin
      held_valid <= 2'b00;
    end
  end

  assign ing_ready = {2{core_rst_n}};
  assign egr_valid = held_valid;
  assign egr_data0 = held_data0;
  assign egr_data1 = held_data1;
  assign ring_out = '0;
  assign ring_out_valid = 1'b0;
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
