// Key crossbar: each of the 16 key bytes is one of the 32 bytes of the vector.
module mau_key_crossbar (
  input  logic [255:0]     vector,
  input  logic [15:0][4:0] key_select,
  output logic [127:0]     key
);

  for (genvar m = 0; m < 16; m++) begin : g_key_byte
    assign key[8*m +: 8] = vector[8*key_select[m] +: 8];
  end

endmodule
