// Flow-cache tag compare over the two ways of a bucket, with the miss pointer as fallback.
module mau_tag_compare (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] bucket,          // reserved pointer bits are not read
  // verilator lint_on UNUSEDSIGNAL
  input  logic [47:0]  tag,
  input  logic [10:0]  miss_pointer,    // valid, profile, index
  output logic [10:0]  pointer
);

  logic [1:0]       hit;
  logic [1:0][10:0] way_pointer;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign hit[w] = bucket[64*w + 63] && bucket[64*w +: 48] == tag;
    assign way_pointer[w] = {bucket[64*w + 63], bucket[64*w + 61 -: 2], bucket[64*w + 48 +: 8]};
  end

  // Way 0 wins when both ways hit.
  always_comb begin
    if (hit[0]) begin
      pointer = way_pointer[0];
    end else if (hit[1]) begin
      pointer = way_pointer[1];
    end else begin
      pointer = miss_pointer;
    end
  end

endmodule
