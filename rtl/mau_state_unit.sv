// Stateful unit of a lane: forwarding from the two writes in flight, the modify step and the write register.
module mau_state_unit (
  input  logic        clk_control,
  input  logic        clk_modify,
  input  logic        clk_write,
  input  logic        clk_forward,
  input  logic        reset,

  input  logic [6:0]  read_index,     // read this cycle, for the slot entering the modify step
  input  logic [63:0] read_data,      // state bank, read in the step before
  input  logic [2:0]  operation,
  input  logic        act,            // a vector with a valid pointer
  input  logic        token_write,    // a state write token of this stage
  input  logic [63:0] token_entry,
  input  logic [31:0] immediate,
  input  logic [15:0] length,

  output logic [63:0] entry,          // current value of the indexed entry
  output logic        exceed,         // meter result for the vector

  output logic        write_valid,
  output logic [6:0]  write_index,
  output logic [63:0] written_entry   // the value the bank takes this cycle
);

  localparam logic [2:0] OP_COUNT = 3'd1;
  localparam logic [2:0] OP_ADD   = 3'd2;
  localparam logic [2:0] OP_METER = 3'd3;

  logic        will_write;
  logic [6:0]  index;
  logic        hit_write;
  logic        hit_forward;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic        write_increment;
  logic [63:0] forward_entry;

  assign will_write = (act && operation inside {OP_COUNT, OP_ADD, OP_METER}) || token_write;

  // WRITE REGISTER
  // The high word is stored before its increment of 0 or 1, which is added in the write cycle from registers.
  // This keeps the increment off the path from the bank's late read data.
  assign written_entry = {write_high + {31'd0, write_increment}, write_low};

  // FORWARDING
  // The bank returns the old word for a read at the edge that writes it, so the write one cycle older is
  // forwarded as well as the one now being written. Both index compares are made in the read cycle and
  // registered, so only the select remains after the bank's late read data.
  always_ff @(posedge clk_modify) begin
    index <= read_index;
    hit_write <= will_write && index == read_index;
    hit_forward <= write_valid && write_index == read_index;
  end

  always_comb begin
    if (hit_write) begin
      entry = written_entry;
    end else if (hit_forward) begin
      entry = forward_entry;
    end else begin
      entry = read_data;
    end
  end

  // MODIFY
  // One three-input sum gives the low word of every operation: entry plus length (COUNT), plus the immediate
  // (ADD), or plus length minus the shifted level (METER).
  logic        is_count;
  logic        is_add;
  logic        is_meter;
  logic [31:0] low_addend;
  logic [31:0] shifted;
  logic [31:0] meter_term;
  logic [32:0] low_sum;

  assign is_count = operation == OP_COUNT;
  assign is_add = operation == OP_ADD;
  assign is_meter = operation == OP_METER;

  assign low_addend = is_add ? immediate : {16'd0, length};
  assign shifted = entry[31:0] >> immediate[3:0];
  assign meter_term = {32{is_meter}} & ~shifted;
  assign low_sum = {1'b0, entry[31:0]} + {1'b0, low_addend} + {1'b0, meter_term} + {32'd0, is_meter};

  assign exceed = low_sum[31:0] > {immediate[31:8], 8'h00};

  // WRITE AND FORWARD REGISTERS
  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= will_write;
    end
  end

  always_ff @(posedge clk_write) begin
    write_index <= index;
    if (token_write) begin
      write_low <= token_entry[31:0];
      write_high <= token_entry[63:32];
      write_increment <= 1'b0;
    end else begin
      write_low <= low_sum[31:0];
      write_high <= entry[63:32];
      write_increment <= is_count || (is_add && low_sum[32]) || (is_meter && exceed);
    end
  end

  always_ff @(posedge clk_forward) begin
    forward_entry <= written_entry;
  end

endmodule
