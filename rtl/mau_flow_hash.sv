// Flow key mask and CRC-12 flow index of one lane, carried with its vector over two register stages.
module mau_flow_hash (
  input  logic         partial_clk,      // gated, loads the partial sums
  input  logic         index_clk,        // gated, loads the flow index
  input  logic [255:0] vector_in,
  input  logic [27:0]  flow_key_mask,
  output logic [255:0] vector_out,
  output logic [11:0]  flow_index,
  output logic [11:0]  next_index        // the index that the next load of flow_index takes
);

  localparam int KEY_BITS = 224;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = KEY_BITS / GROUPS;
  localparam logic [11:0] POLYNOMIAL = 12'h80F;

  // CRC-12 as a matrix
  // Bit b of the index is the parity of the key bits in row b, found by running the serial CRC on symbols.
  function automatic logic [11:0][KEY_BITS-1:0] crc_rows();
    logic [11:0][KEY_BITS-1:0] rows;
    logic [KEY_BITS-1:0]       feedback;
    rows = '0;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = rows[11];
      feedback[i] = !feedback[i];
      for (int b = 11; b > 0; b--) begin
        rows[b] = rows[b-1] ^ (POLYNOMIAL[b] ? feedback : '0);
      end
      rows[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    return rows;
  endfunction

  localparam logic [11:0][KEY_BITS-1:0] CRC_ROWS = crc_rows();

  // KEY MASK AND PARTIAL SUMS
  logic [KEY_BITS-1:0]           key;
  logic [GROUPS-1:0][11:0]       partial_next;
  logic [GROUPS-1:0][11:0]       partial;
  logic [255:0]                  vector_partial;

  always_comb begin
    for (int k = 0; k < 28; k++) begin
      key[8*k +: 8] = flow_key_mask[k] ? vector_in[8*k +: 8] : 8'h00;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < 12; b++) begin
        partial_next[g][b] = ^(key[GROUP_BITS*g +: GROUP_BITS] & CRC_ROWS[b][GROUP_BITS*g +: GROUP_BITS]);
      end
    end
  end

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
    vector_partial <= vector_in;
  end

  // INDEX
  always_comb begin
    next_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_index = next_index ^ partial[g];
    end
  end

  logic [255:0] vector_out_n;   // held inverted

  always_ff @(posedge index_clk) begin
    flow_index <= next_index;
    vector_out_n <= ~vector_partial;
  end

  assign vector_out = ~vector_out_n;

endmodule
