module scan_case (clk, scan_en, data_in, data_out, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] data_in;
  output [1:0] data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b1;
  wire b2;
  wire d1;

  SDFHx1_ASAP7_75t_R u_a0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R u_a1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R u_a2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_R u_a_out (.A(a2), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R u_a_data (.A(a2), .Y(data_out[0]));

  SDFHx1_ASAP7_75t_R u_b0 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  INVx1_ASAP7_75t_R u_b_logic (.A(b0), .Y(d1));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(d1), .QN(b1));
  SDFHx1_ASAP7_75t_R u_b2 (.CLK(clk), .D(b1), .SE(scan_en), .SI(data_in[1]), .QN(b2));
  BUFx2_ASAP7_75t_R u_b_out (.A(b2), .Y(scan_out[1]));
  INVx1_ASAP7_75t_R u_b_data (.A(b2), .Y(data_out[1]));
endmodule
