// Key hash: CRC-8 bucket index and 48-bit tag of a 128-bit flow-cache key.
module mau_key_hash (
  input  logic [127:0] key,
  output logic [7:0]   bucket,
  output logic [47:0]  tag
);

  localparam logic [7:0] POLYNOMIAL = 8'h07;

  // CRC-8 with key bit 127 first, written as one parity tree per bucket bit. Bit j of the CRC is the parity of
  // the key bits in mask j, where column i of the masks is the CRC of a key with only bit i set.
  function automatic logic [7:0][127:0] crc_masks();
    logic [7:0][127:0] masks;
    logic [7:0]        crc;
    logic              feedback;
    for (int i = 0; i < 128; i++) begin
      crc = '0;
      for (int b = 127; b >= 0; b--) begin
        feedback = crc[7] ^ (b == i);
        crc = {crc[6:0], 1'b0} ^ (feedback ? POLYNOMIAL : 8'h00);
      end
      for (int j = 0; j < 8; j++) begin
        masks[j][i] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][127:0] CRC_MASKS = crc_masks();

  for (genvar j = 0; j < 8; j++) begin : g_bucket_bit
    assign bucket[j] = ^(key & CRC_MASKS[j]);
  end

  // TAG
  assign tag = key[47:0] ^ key[95:48] ^ {key[127:96], 16'h0000};

endmodule
