// One lane of a match-action stage, from its input register to its output register.
module mau_lane #(
  parameter int ACTION_UNITS = 8,
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               freeze,
  input  logic                               scan_en,

  input  logic                               in_valid,
  input  logic                               in_token,
  input  logic [255:0]                       in_data,
  output logic                               out_valid,
  output logic                               out_token,
  output logic [255:0]                       out_data,
  output logic                               release_out,

  input  logic [15:0][4:0]                   key_select,
  input  logic [10:0]                        miss_pointer,
  input  logic [3:0][ACTION_UNITS-1:0][12:0] profile,
  input  logic [31:0]                        config_read_data,
  output logic                               command_execute,
  output logic [3:0]                         command_op,
  output logic [11:0]                        command_address,
  output logic [31:0]                        command_data,

  input  logic                               sweep_active,
  input  logic [7:0]                         sweep_address,

  output logic [63:0]                        state_entry,
  input  logic [63:0]                        partner_state_entry
);

  // TOKEN FORMAT
  localparam int ADDRESS_LSB = 128;
  localparam int OP_LSB = 144;
  localparam int HOP_LSB = 148;
  localparam int DONE_BIT = 152;

  localparam logic [3:0] OP_CONFIG_READ  = 4'd2;
  localparam logic [3:0] OP_CACHE_WRITE  = 4'd3;
  localparam logic [3:0] OP_CACHE_READ   = 4'd4;
  localparam logic [3:0] OP_ACTION_WRITE = 4'd5;
  localparam logic [3:0] OP_ACTION_READ  = 4'd6;
  localparam logic [3:0] OP_STATE_WRITE  = 4'd7;
  localparam logic [3:0] OP_STATE_READ   = 4'd8;

  localparam logic [2:0] STATE_COUNT = 3'd1;
  localparam logic [2:0] STATE_ADD   = 3'd2;
  localparam logic [2:0] STATE_METER = 3'd3;

  // SLOT CONTROL
  // valid, token and the release pulse are the only pipeline bits with a reset. Every other step register is loaded
  // only when the step before holds a vector or a token, and is read only together with these bits.
  logic [9:1] valid;
  logic [9:1] token;
  logic [9:7] release_pulse;
  logic       release_next;

  // CLOCK GATES
  logic       clk_control;
  logic [9:1] step_clk;
  logic [9:1] step_enable;

  mau_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (!freeze || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  assign step_enable = {9{!freeze}} & ({valid[8:1], in_valid} | {token[8:1], in_token});

  for (genvar k = 1; k <= 9; k++) begin : g_step_gate
    mau_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (step_clk[k])
    );
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      valid <= '0;
      token <= '0;
      release_pulse <= '0;
    end else begin
      valid <= {valid[8:1], in_valid};
      token <= {token[8:1], in_token};
      release_pulse <= {release_pulse[8:7], release_next};
    end
  end

  // STEP 1: INPUT REGISTER AND TOKEN DECODE
  logic [255:0] step1_data;
  logic [3:0]   step1_hop;
  logic         step1_execute;
  logic [255:0] step1_out;

  always_ff @(posedge step_clk[1]) begin
    step1_data <= in_data;
  end

  assign step1_hop = step1_data[HOP_LSB +: 4];
  assign step1_execute = token[1] && step1_hop == 4'd0 && !step1_data[DONE_BIT];

  assign command_execute = step1_execute;
  assign command_op = step1_data[OP_LSB +: 4];
  assign command_address = step1_data[ADDRESS_LSB +: 12];
  assign command_data = step1_data[31:0];

  // A passing token loses one hop, and the token for this stage leaves with its done bit set.
  always_comb begin
    step1_out = step1_data;
    if (token[1] && step1_hop != 4'd0) begin
      step1_out[HOP_LSB +: 4] = step1_hop - 4'd1;
    end
    if (step1_execute) begin
      step1_out[DONE_BIT] = 1'b1;
    end
    if (step1_execute && command_op == OP_CONFIG_READ) begin
      step1_out[31:0] = config_read_data;
    end
  end

  // STEP 2: KEY CROSSBAR
  // The crossbar selects from the inverted vector, which the input register gives without an inverter, and so
  // returns the inverted key for the inverted key register.
  logic [127:0] key_n;
  logic [255:0] step2_data_n;   // held inverted
  logic [127:0] step2_key_n;    // held inverted
  logic [255:0] step2_data;
  logic [127:0] step2_key;
  logic         step2_execute;

  mau_key_crossbar u_key_crossbar (
    .vector     (~step1_data),
    .key_select (key_select),
    .key        (key_n)
  );

  always_ff @(posedge step_clk[2]) begin
    step2_data_n <= ~step1_out;
    step2_key_n <= key_n;
    step2_execute <= step1_execute;
  end

  assign step2_data = ~step2_data_n;
  assign step2_key = ~step2_key_n;

  // STEP 3: HASH, FLOW-CACHE ADDRESS
  logic [7:0]   hash_bucket;
  logic [47:0]  hash_tag;
  logic [255:0] step3_data;
  logic [7:0]   step3_bucket;
  logic [47:0]  step3_tag;
  logic         step3_execute;

  mau_key_hash u_key_hash (
    .key    (step2_key),
    .bucket (hash_bucket),
    .tag    (hash_tag)
  );

  always_ff @(posedge step_clk[3]) begin
    step3_data <= step2_data;
    step3_bucket <= token[2] ? step2_data[ADDRESS_LSB +: 8] : hash_bucket;
    step3_tag <= hash_tag;
    step3_execute <= step2_execute;
  end

  // FLOW CACHE
  logic [3:0]   step3_op;
  logic         cache_token;
  logic         cache_access;
  logic         cache_write;
  logic         clk_cache;
  logic [127:0] cache_read_data;

  assign step3_op = step3_data[OP_LSB +: 4];
  assign cache_token = token[3] && step3_execute && step3_op inside {OP_CACHE_WRITE, OP_CACHE_READ};
  assign cache_access = (valid[3] && !token[3]) || cache_token || sweep_active;
  assign cache_write = (cache_token && step3_op == OP_CACHE_WRITE) || sweep_active;

  mau_clock_gate u_gate_cache (
    .clk         (clk),
    .enable      (cache_access && !freeze),
    .test_enable (scan_en),
    .gated_clk   (clk_cache)
  );

  mau_sram_256x128 u_flow_cache (
    .clk        (clk_cache),
    .enable     (cache_access),
    .write      (cache_write),
    .address    (sweep_active ? sweep_address : step3_bucket),
    .write_data (sweep_active ? 128'd0 : step3_data[127:0]),
    .read_data  (cache_read_data)
  );

  // STEP 4: TAG COMPARE
  logic [255:0] step4_data_n;   // held inverted
  logic [47:0]  step4_tag_n;    // held inverted
  logic [255:0] step4_data;
  logic [47:0]  step4_tag;
  logic         step4_execute;
  logic         step4_cache_read;
  logic [10:0]  lookup_pointer;

  always_ff @(posedge step_clk[4]) begin
    step4_data_n <= ~step3_data;
    step4_tag_n <= ~step3_tag;
    step4_execute <= step3_execute;
  end

  assign step4_data = ~step4_data_n;
  assign step4_tag = ~step4_tag_n;

  mau_tag_compare u_tag_compare (
    .bucket       (cache_read_data),
    .tag          (step4_tag),
    .miss_pointer (miss_pointer),
    .pointer      (lookup_pointer)
  );

  assign step4_cache_read = token[4] && step4_execute && step4_data[OP_LSB +: 4] == OP_CACHE_READ;

  // STEP 5: POINTER REGISTER, ACTION-DATA ADDRESS
  logic [255:0] step5_data;
  logic [10:0]  step5_pointer;     // valid, profile, index
  logic         step5_execute;

  always_ff @(posedge step_clk[5]) begin
    step5_data[255:128] <= step4_data[255:128];
    step5_data[127:0] <= step4_cache_read ? cache_read_data : step4_data[127:0];
    step5_pointer <= lookup_pointer;
    step5_execute <= step4_execute;
  end

  // ACTION DATA
  logic [3:0]  step5_op;
  logic        action_token;
  logic        action_access;
  logic        action_write;
  logic [7:0]  action_address;
  logic        clk_action;
  logic [63:0] action_read_data;

  assign step5_op = step5_data[OP_LSB +: 4];
  assign action_token = token[5] && step5_execute && step5_op inside {OP_ACTION_WRITE, OP_ACTION_READ};
  assign action_access = (valid[5] && !token[5] && step5_pointer[10]) || action_token || sweep_active;
  assign action_write = (action_token && step5_op == OP_ACTION_WRITE) || sweep_active;

  always_comb begin
    if (sweep_active) begin
      action_address = sweep_address;
    end else if (token[5]) begin
      action_address = step5_data[ADDRESS_LSB +: 8];
    end else begin
      action_address = step5_pointer[7:0];
    end
  end

  mau_clock_gate u_gate_action (
    .clk         (clk),
    .enable      (action_access && !freeze),
    .test_enable (scan_en),
    .gated_clk   (clk_action)
  );

  mau_sram_256x64 u_action_data (
    .clk        (clk_action),
    .enable     (action_access),
    .write      (action_write),
    .address    (action_address),
    .write_data (sweep_active ? 64'd0 : step5_data[63:0]),
    .read_data  (action_read_data)
  );

  // STEP 6: ACTION UNITS
  logic [255:0] step6_data_n;   // held inverted
  logic [255:0] step6_data;
  logic         step6_pointer_valid;
  logic [1:0]   step6_profile_n;   // held inverted
  logic [1:0]   step6_profile;
  logic         step6_execute;
  logic         step6_act;
  logic         step6_action_read;
  logic [255:0] action_result;

  always_ff @(posedge step_clk[6]) begin
    step6_data_n <= ~step5_data;
    step6_pointer_valid <= step5_pointer[10];
    step6_profile_n <= ~step5_pointer[9:8];
    step6_execute <= step5_execute;
  end

  assign step6_data = ~step6_data_n;
  assign step6_profile = ~step6_profile_n;

  assign step6_act = valid[6] && !token[6] && step6_pointer_valid;
  assign step6_action_read = token[6] && step6_execute && step6_data[OP_LSB +: 4] == OP_ACTION_READ;
  assign release_next = step6_act && action_read_data[42];

  mau_action_step #(
    .ACTION_UNITS (ACTION_UNITS)
  ) u_action_step (
    .containers_in  (step6_data),
    .action_word    (action_read_data),
    .act            (step6_act),
    .read_token     (step6_action_read),
    .profile_select (step6_profile),
    .profile        (profile),
    .containers_out (action_result)
  );

  // STEP 7: STATE READ ADDRESS
  logic [255:0] step7_data;
  logic         step7_pointer_valid;
  logic [2:0]   step7_operation;
  logic [6:0]   step7_index;
  logic [31:0]  step7_immediate;
  logic         step7_execute;

  always_ff @(posedge step_clk[7]) begin
    step7_data <= action_result;
    step7_pointer_valid <= step6_pointer_valid;
    step7_operation <= action_read_data[41:39];
    step7_index <= action_read_data[38:32];
    step7_immediate <= action_read_data[31:0];
    step7_execute <= step6_execute;
  end

  logic       step7_update;
  logic       state_read;
  logic [6:0] state_index;

  assign step7_update = valid[7] && !token[7] && step7_pointer_valid
                      && step7_operation inside {STATE_COUNT, STATE_ADD, STATE_METER};
  assign state_read = step7_update || (token[7] && step7_execute && step7_data[OP_LSB +: 4] == OP_STATE_READ);
  assign state_index = token[7] ? step7_data[ADDRESS_LSB +: 7] : step7_index;

  // STEP 8: STATE MODIFY
  logic [255:0] step8_data_n;   // held inverted
  logic [255:0] step8_data;
  logic         step8_pointer_valid;
  logic [2:0]   step8_operation;
  logic [31:0]  step8_immediate_n;   // held inverted
  logic [31:0]  step8_immediate;
  logic         step8_execute;

  always_ff @(posedge step_clk[8]) begin
    step8_data_n <= ~step7_data;
    step8_pointer_valid <= step7_pointer_valid;
    step8_operation <= step7_operation;
    step8_immediate_n <= ~step7_immediate;
    step8_execute <= step7_execute;
  end

  assign step8_data = ~step8_data_n;
  assign step8_immediate = ~step8_immediate_n;

  logic        step8_act;
  logic        step8_state_write;
  logic        step8_state_read;
  logic [63:0] state_read_data;
  logic        meter_exceed;
  logic        write_valid;
  logic [6:0]  write_index;
  logic [63:0] written_entry;
  logic        clk_forward;

  assign step8_act = valid[8] && !token[8] && step8_pointer_valid;
  assign step8_state_write = token[8] && step8_execute && step8_data[OP_LSB +: 4] == OP_STATE_WRITE;
  assign step8_state_read = token[8] && step8_execute && step8_data[OP_LSB +: 4] == OP_STATE_READ;

  mau_clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (write_valid && !freeze),
    .test_enable (scan_en),
    .gated_clk   (clk_forward)
  );

  mau_state_unit u_state_unit (
    .clk_control   (clk_control),
    .clk_modify    (step_clk[8]),
    .clk_write     (step_clk[9]),
    .clk_forward   (clk_forward),
    .reset         (reset),
    .read_index    (state_index),
    .read_data     (state_read_data),
    .operation     (step8_operation),
    .act           (step8_act),
    .token_write   (step8_state_write),
    .token_entry   (step8_data[64*LANE +: 64]),
    .immediate     (step8_immediate),
    .length        (step8_data[239:224]),
    .entry         (state_entry),
    .exceed        (meter_exceed),
    .write_valid   (write_valid),
    .write_index   (write_index),
    .written_entry (written_entry)
  );

  // STATE BANK
  logic state_write;
  logic clk_state;

  assign state_write = write_valid || sweep_active;

  mau_clock_gate u_gate_state (
    .clk         (clk),
    .enable      ((state_read || state_write) && !freeze),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  mau_regfile_128x64 u_state_bank (
    .clk           (clk_state),
    .read_enable   (state_read),
    .read_address  (state_index),
    .read_data     (state_read_data),
    .write_enable  (state_write),
    .write_address (sweep_active ? sweep_address[6:0] : write_index),
    .write_data    (sweep_active ? 64'd0 : written_entry)
  );

  // STEP 9: OUTPUT REGISTER
  // A state read returns the lane 0 entry in bits 63:0 and the lane 1 entry in bits 127:64 on both lanes.
  logic [255:0] step8_out;
  logic [255:0] step9_data_n;   // held inverted

  always_comb begin
    step8_out = step8_data;
    if (step8_act && step8_operation == STATE_METER) begin
      step8_out[255] = meter_exceed;
    end
    if (step8_state_read) begin
      step8_out[64*LANE +: 64] = state_entry;
      step8_out[64*(1-LANE) +: 64] = partner_state_entry;
    end
  end

  always_ff @(posedge step_clk[9]) begin
    step9_data_n <= ~step8_out;
  end

  assign out_valid = valid[9];
  assign out_token = token[9];
  assign out_data = ~step9_data_n;
  assign release_out = release_pulse[9];

endmodule
