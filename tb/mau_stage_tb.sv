module mau_stage_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mau_ref_pkg::*;
  import mau_tb_pkg::*;

  localparam int ACTION_UNITS = 6;      // the stage's own default, which the top keeps
  localparam int STEPS = 9;
  localparam int SWEEP_HOLD = 262;      // 256 sweep cycles and the margin that the top leaves
  localparam int CONFIG_QUIET = 8;      // slots without a vector ahead of a configuration write
  localparam int MAX_ERRORS = 10;

  // TOKEN FORMAT
  localparam int ADDRESS_LSB = 128;
  localparam int OP_LSB = 144;
  localparam int HOP_LSB = 148;
  localparam int DONE_BIT = 152;

  // CLOCK
  logic core_clk = 1'b0;
  real core_period_ns = 0.943;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns * 1ns);
      core_clk = 1'b1;
      #((core_period_ns - high_ns) * 1ns);
      core_clk = 1'b0;
    end
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         freeze = 1'b0;
  logic [1:0]   in_valid = '0;
  logic [1:0]   in_token = '0;
  logic [255:0] in_data0 = '0;
  logic [255:0] in_data1 = '0;
  logic [1:0]   out_valid;
  logic [1:0]   out_token;
  logic [255:0] out_data0;
  logic [255:0] out_data1;
  logic [1:0]   release_out;
  logic [3:0]   scan_out;

  mau_stage dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .freeze      (freeze),
    .scan_en     (1'b0),
    .scan_in     (4'h0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_token    (in_token),
    .in_data0    (in_data0),
    .in_data1    (in_data1),
    .out_valid   (out_valid),
    .out_token   (out_token),
    .out_data0   (out_data0),
    .out_data1   (out_data1),
    .release_out (release_out)
  );

  // SLOTS
  typedef struct packed {
    logic [1:0]   valid;
    logic [1:0]   token;
    logic [1:0]   release_bits;
    logic [255:0] data1;
    logic [255:0] data0;
  } slot_t;

  localparam slot_t EMPTY_SLOT = '0;

  // Configuration addresses that hold no register
  localparam bit [11:0] EMPTY_ADDRESSES [8] = '{12'h004, 12'h00F, 12'h011, 12'h020, 12'h0FF, 12'h140, 12'h200,
                                                12'hFFF};

  // TESTBENCH STATE
  string test_name = "traffic";
  int seed = 1;
  mau_random random;
  mau_ref_model model;

  longint now = 0;                      // core cycles, counted at the falling edge
  slot_t slot_queue[$];
  slot_t expected [1:STEPS];            // what each step register holds after the coming edge
  slot_t last_seen = EMPTY_SLOT;

  // stimulus knobs
  int freeze_percent = 0;
  int junk_percent = 50;                // share of frozen cycles that show other inputs
  bit freeze_in_sweep = 1'b0;
  bit slots_in_reset = 1'b0;

  // reset and sweep
  int reset_cycles_left = 0;
  bit reset_first_cycle = 1'b0;
  bit reset_acted = 1'b0;
  bit armed = 1'b0;
  int sweep_count = 0;
  bit last_edge_frozen = 1'b0;
  bit last_edge_judged = 1'b0;
  int slots_since_vector = 0;
  int pushed_since_vector = 0;

  // statistics
  longint slots_entered = 0;
  longint vectors_entered = 0;
  longint tokens_executed = 0;
  longint tokens_passed = 0;
  longint hits = 0;
  longint releases = 0;
  longint updates = 0;
  longint frozen_cycles = 0;
  longint resets = 0;
  longint outputs_checked = 0;

  // workload window
  bit window_open = 1'b0;
  longint window_short_slots = 0;

  // bench copies of what the tables hold, for building hits
  bit [127:0] bucket_copy [256];
  bit unknown_bit = 1'b0;
  vector_t flows[$];
  int action_indices[$];

  // ERRORS AND RUN END
  task automatic finish_run();
    $display("slots %0d, vectors %0d, hits %0d, releases %0d, state updates %0d", slots_entered, vectors_entered,
             hits, releases, updates);
    $display("tokens executed %0d, passed %0d; frozen cycles %0d; core resets %0d; output checks %0d",
             tokens_executed, tokens_passed, frozen_cycles, resets, outputs_checked);
    $display("FIGURE cycles %0d", now);
    if (error_count > 0) begin
      $display("BENCH FAIL %s", first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic void error(string message);
    report_error($sformatf("cycle %0d: %s", now, message));
  endfunction

  // Watchdog on simulated time.
  initial begin
    longint limit_cycles;
    limit_cycles = 40000;
    void'($value$plusargs("cycles=%d", limit_cycles));
    #(1ns);
    wait (now >= limit_cycles);
    report_error($sformatf("watchdog: run did not end within %0d cycles", limit_cycles));
    finish_run();
  end

  // PAYLOADS
  function automatic bit [255:0] token_payload(bit [3:0] op, bit [15:0] address, bit [127:0] data, bit [3:0] hop,
                                               bit done);
    bit [255:0] payload;
    payload = '0;
    payload[127:0] = data;
    payload[ADDRESS_LSB +: 16] = address;
    payload[OP_LSB +: 4] = op;
    payload[HOP_LSB +: 4] = hop;
    payload[DONE_BIT] = done;
    return payload;
  endfunction

  function automatic slot_t token_slot(bit [255:0] payload);
    slot_t slot;
    slot = EMPTY_SLOT;
    slot.token = 2'b11;
    slot.data0 = payload;
    slot.data1 = payload;
    return slot;
  endfunction

  // A command for this stage. The target nibble of the address word is the stage's place in the row, which
  // the stage does not read.
  function automatic slot_t command_slot(bit [3:0] op, bit [11:0] address, bit [127:0] data);
    bit [15:0] word;
    word = {4'(random.below(4)), address};
    return token_slot(token_payload(op, word, is_read(op) ? 128'h0 : data, 4'd0, 1'b0));
  endfunction

  function automatic bit [127:0] random_data();
    return {random.next(), random.next(), random.next(), random.next()};
  endfunction

  // A token on its way to a later stage, or one that an earlier stage has executed.
  function automatic slot_t passing_slot();
    bit [3:0] op;
    bit [3:0] hop;
    bit done;
    bit [127:0] data;
    op = 4'(random.range(1, 8));
    data = random_data();
    if (random.chance(30)) begin
      hop = 4'd0;
      done = 1'b1;
    end else begin
      hop = random.chance(70) ? 4'(random.range(1, 3)) : 4'(random.range(4, 15));
      done = 1'b0;
      if (is_read(op)) begin
        data = '0;
      end
    end
    return token_slot(token_payload(op, 16'(random.next()), data, hop, done));
  endfunction

  function automatic slot_t vector_slot(bit [1:0] lanes, vector_t data0, vector_t data1);
    slot_t slot;
    slot = EMPTY_SLOT;
    slot.valid = lanes;
    slot.data0 = lanes[0] ? data0 : random.wide();
    slot.data1 = lanes[1] ? data1 : random.wide();
    return slot;
  endfunction

  function automatic slot_t idle_slot();
    slot_t slot;
    slot = EMPTY_SLOT;
    slot.data0 = random.wide();
    slot.data1 = random.chance(50) ? slot.data0 : random.wide();
    return slot;
  endfunction

  // Inputs of a frozen cycle, which the stage must not take.
  function automatic slot_t junk_slot();
    case (random.below(4))
      0: return vector_slot(2'b11, random.wide(), random.wide());
      1: return command_slot(4'(random.range(1, 8)), 12'(random.below(4096)), random_data());
      2: return passing_slot();
      default: return idle_slot();
    endcase
  endfunction

  function automatic bit executes(slot_t slot);
    return slot.token == 2'b11 && slot.data0[HOP_LSB +: 4] == 4'd0 && !slot.data0[DONE_BIT];
  endfunction

  function automatic bit config_write(slot_t slot);
    return executes(slot) && slot.data0[OP_LSB +: 4] == CMD_CFG_WRITE;
  endfunction

  // MODEL OF ONE STAGE
  // Every slot is predicted when it enters, in slot order, so each vector sees every table and register write
  // of the tokens ahead of it and the state updates of the vectors ahead of it, and none behind it.
  function automatic bit [255:0] execute_token(bit [255:0] payload);
    bit [3:0] op;
    bit [15:0] address;
    bit [127:0] data;
    bit unknown;
    int id;
    op = payload[OP_LSB +: 4];
    address = {4'h0, payload[ADDRESS_LSB +: 12]};
    data = payload[127:0];
    id = model.begin_command(op, address, data);
    case (op)
      CMD_CFG_READ, CMD_FC_READ, CMD_AD_READ: begin
        payload[127:0] = model.read_value(op, address, id - 1, unknown);
      end
      CMD_ST_WRITE: begin
        model.write_state(0, int'(address[6:0]), data);
      end
      CMD_ST_READ: begin
        payload[127:0] = {model.state_value(0, 1, int'(address[6:0])), model.state_value(0, 0, int'(address[6:0]))};
      end
      default: begin
      end
    endcase
    model.complete_command(id, now);
    payload[DONE_BIT] = 1'b1;
    tokens_executed++;
    return payload;
  endfunction

  function automatic bit is_hit(vector_t vector);
    bit [127:0] key;
    bit [127:0] ways;
    bit [47:0] tag;
    key = model.stage_key(vector, 0, model.last_id());
    tag = key_tag(key);
    ways = model.lookup(mau_ref_model::entry_key(KIND_FLOW, 0, int'(bucket_hash(key))), model.last_id(), unknown_bit);
    return (ways[63] && ways[47:0] == tag) || (ways[127] && ways[111:64] == tag);
  endfunction

  function automatic slot_t predict_slot(slot_t slot);
    slot_t result;
    result = slot;
    result.release_bits = '0;
    if (slot.token == 2'b11) begin
      bit [255:0] payload;
      payload = slot.data0;
      if (payload[HOP_LSB +: 4] != 4'd0) begin
        payload[HOP_LSB +: 4] = payload[HOP_LSB +: 4] - 4'd1;
        tokens_passed++;
      end else if (!payload[DONE_BIT]) begin
        payload = execute_token(payload);
      end else begin
        tokens_passed++;
      end
      result.data0 = payload;
      result.data1 = payload;
      return result;
    end
    for (int lane = 0; lane < 2; lane++) begin
      mau_prediction prediction;
      if (!slot.valid[lane]) begin
        continue;
      end
      prediction = new;
      prediction.data = lane == 0 ? slot.data0 : slot.data1;
      prediction.unknown = 1'b0;
      prediction.releases = '0;
      hits += is_hit(prediction.data);
      model.run_stage(0, lane, model.last_id(), prediction);
      model.apply_updates(prediction, now, now);
      vectors_entered++;
      updates += prediction.updates.size();
      releases += prediction.releases[0];
      if (lane == 0) begin
        result.data0 = prediction.data;
      end else begin
        result.data1 = prediction.data;
      end
      result.release_bits[lane] = prediction.releases[0];
    end
    return result;
  endfunction

  // CHECKS
  // Outputs are read at the falling edge, after the rising edge that set them. After a frozen edge every
  // output holds, data of empty lanes included.
  function automatic void check_outputs();
    slot_t seen;
    slot_t want;
    seen.valid = out_valid;
    seen.token = out_token;
    seen.release_bits = release_out;
    seen.data0 = out_data0;
    seen.data1 = out_data1;
    want = expected[STEPS];
    if (armed && last_edge_judged) begin
      outputs_checked++;
      if (last_edge_frozen && seen !== last_seen) begin
        error($sformatf("outputs changed under freeze: valid %b token %b release %b, were %b %b %b%s%s",
                        seen.valid, seen.token, seen.release_bits, last_seen.valid, last_seen.token,
                        last_seen.release_bits, seen.data0 !== last_seen.data0 ? ", lane 0 data" : "",
                        seen.data1 !== last_seen.data1 ? ", lane 1 data" : ""));
      end
      if (seen.valid !== want.valid || seen.token !== want.token || seen.release_bits !== want.release_bits) begin
        error($sformatf("out_valid %b out_token %b release_out %b, expected %b %b %b", seen.valid, seen.token,
                        seen.release_bits, want.valid, want.token, want.release_bits));
      end
      if ((want.valid[0] || want.token[0]) && seen.data0 !== want.data0) begin
        error($sformatf("lane 0 %s data\n  got      %h\n  expected %h", want.token[0] ? "token" : "vector",
                        seen.data0, want.data0));
      end
      if ((want.valid[1] || want.token[1]) && seen.data1 !== want.data1) begin
        error($sformatf("lane 1 %s data\n  got      %h\n  expected %h", want.token[1] ? "token" : "vector",
                        seen.data1, want.data1));
      end
    end
    last_seen = seen;
  endfunction

  // DRIVER
  // Everything for the coming rising edge is decided here, so the expected step registers are updated at once.
  function automatic void shift_in(slot_t slot);
    for (int k = STEPS; k > 1; k--) begin
      expected[k] = expected[k - 1];
    end
    expected[1] = slot;
  endfunction

  function automatic void drive(slot_t slot);
    in_valid = slot.valid;
    in_token = slot.token;
    in_data0 = slot.data0;
    in_data1 = slot.data1;
  endfunction

  function automatic void drive_next();
    slot_t slot;

    // reset
    // The first reset cycle may still carry a slot from the register above. Freeze may rise only once the
    // reset has acted, when holding and resetting give the same outputs.
    if (reset_cycles_left > 0) begin
      core_rst_n = 1'b0;
      freeze = reset_acted && random.chance(freeze_percent);
      drive(reset_first_cycle || slots_in_reset ? junk_slot() : idle_slot());
      reset_first_cycle = 1'b0;
      reset_cycles_left--;
      if (!freeze) begin
        if (!reset_acted) begin
          int tokens;
          int vectors;
          tokens = 0;
          vectors = 0;
          for (int k = 1; k <= STEPS; k++) begin
            tokens += expected[k].token[0] + expected[k].token[1];
            vectors += expected[k].valid[0] + expected[k].valid[1];
          end
          $display("cycle %0d: core reset of %0d cycles with %0d token lanes and %0d vectors in flight", now,
                   reset_cycles_left + 1, tokens, vectors);
          model.core_reset(now);
          resets++;
        end
        reset_acted = 1'b1;
        armed = 1'b1;
        for (int k = 1; k <= STEPS; k++) begin
          expected[k] = EMPTY_SLOT;
        end
      end
      last_edge_frozen = freeze;
      last_edge_judged = reset_acted;
      sweep_count = 0;
      slots_since_vector = CONFIG_QUIET;
      return;
    end
    core_rst_n = 1'b1;
    last_edge_judged = 1'b1;

    // sweep
    if (sweep_count < SWEEP_HOLD) begin
      freeze = freeze_in_sweep && random.chance(freeze_percent);
      drive(idle_slot());
      last_edge_frozen = freeze;
      if (!freeze) begin
        sweep_count++;
        shift_in(EMPTY_SLOT);
      end else begin
        frozen_cycles++;
      end
      return;
    end

    // freeze
    freeze = random.chance(freeze_percent);
    last_edge_frozen = freeze;
    if (freeze) begin
      frozen_cycles++;
      if (slot_queue.size() > 0 && !random.chance(junk_percent)) begin
        drive(slot_queue[0]);
      end else begin
        drive(junk_slot());
      end
      return;
    end

    // next slot
    slot = slot_queue.size() > 0 ? slot_queue.pop_front() : idle_slot();
    if (config_write(slot) && slots_since_vector < CONFIG_QUIET) begin
      error($sformatf("testbench sent a configuration write %0d slots behind a vector", slots_since_vector));
    end
    if (window_open && slot.valid != 2'b11) begin
      window_short_slots++;
    end
    slots_since_vector = slot.valid != 2'b00 ? 0 : slots_since_vector + 1;
    slots_entered++;
    drive(slot);
    shift_in(predict_slot(slot));
  endfunction

  always @(negedge core_clk) begin
    now++;
    check_outputs();
    drive_next();
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  end

  // PROGRAM STEPS
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic flush();
    while (slot_queue.size() > 0 || reset_cycles_left > 0 || sweep_count < SWEEP_HOLD) begin
      @(posedge core_clk);
    end
  endtask

  // Waits until every slot has left the stage and been checked.
  task automatic drain();
    longint target;
    flush();
    target = slots_entered + STEPS + 1;
    while (slots_entered < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic core_reset(int cycles, bit wait_sweep = 1'b1);
    slot_queue.delete();
    reset_acted = 1'b0;
    reset_first_cycle = 1'b1;
    reset_cycles_left = cycles;
    while (reset_cycles_left > 0) begin
      @(posedge core_clk);
    end
    if (wait_sweep) begin
      flush();
    end
    for (int b = 0; b < 256; b++) begin
      bucket_copy[b] = '0;
    end
    flows.delete();
    action_indices.delete();
  endtask

  // A vector issued up to 8 slots before a configuration write may see either value, so idle slots go ahead of
  // the write.
  function automatic void push(slot_t slot);
    if (config_write(slot)) begin
      while (pushed_since_vector < CONFIG_QUIET) begin
        slot_queue.push_back(idle_slot());
        pushed_since_vector++;
      end
    end
    pushed_since_vector = slot.valid != 2'b00 ? 0 : pushed_since_vector + 1;
    slot_queue.push_back(slot);
  endfunction

  function automatic void push_command(bit [3:0] op, bit [11:0] address, bit [127:0] data);
    if (op == CMD_FC_WRITE) begin
      bucket_copy[address[7:0]] = data;
    end
    push(command_slot(op, address, data));
  endfunction

  // CONFIGURATION
  function automatic bit [15:0] random_instruction();
    bit [3:0] op;
    op = random.chance(85) ? 4'(random.range(1, 11)) : 4'(random.below(16));
    return {op, 3'(random.below(8)), 3'(random.below(8)), 3'(random.below(8)), 3'(random.below(8))};
  endfunction

  function automatic bit [15:0] random_pointer(int valid_percent);
    return {random.chance(valid_percent), 1'b0, 2'(random.below(4)), 4'h0, 8'(random.below(256))};
  endfunction

  // Key byte m takes vector byte m + offset, or a random byte. Flows of the old key select no longer hit.
  function automatic void push_key_rotation(int offset);
    flows.delete();
    for (int i = 0; i < 4; i++) begin
      bit [31:0] word;
      word = random.next();
      for (int j = 0; j < 4; j++) begin
        word[8*j +: 5] = 5'(4 * i + j + offset);
      end
      push_command(CMD_CFG_WRITE, 12'(i), 128'(word));
    end
  endfunction

  function automatic void push_key_select();
    if (random.chance(50)) begin
      push_key_rotation(random.below(32));
    end else begin
      flows.delete();
      for (int i = 0; i < 4; i++) begin
        push_command(CMD_CFG_WRITE, 12'(i), 128'(random.next()));
      end
    end
  endfunction

  function automatic void push_profiles(int count);
    repeat (count) begin
      int address;
      address = 16 * random.below(4) + (random.chance(90) ? random.below(ACTION_UNITS) : random.below(16));
      push_command(CMD_CFG_WRITE, 12'(ADDR_PROFILE + address), 128'({16'(random.next()), random_instruction()}));
    end
  endfunction

  function automatic void push_all_profiles();
    for (int p = 0; p < 4; p++) begin
      for (int u = 0; u < ACTION_UNITS; u++) begin
        push_command(CMD_CFG_WRITE, 12'(ADDR_PROFILE + 16 * p + u), 128'({16'(random.next()), random_instruction()}));
      end
    end
  endfunction

  function automatic void push_miss_pointer(int valid_percent);
    push_command(CMD_CFG_WRITE, ADDR_MISS_POINTER, 128'({16'(random.next()), random_pointer(valid_percent)}));
  endfunction

  // TABLES
  // State indices come from a small set when updates should meet in the forwarding path.
  function automatic bit [63:0] random_action(int state_indices, int release_percent);
    bit [31:0] immediate;
    bit [2:0] state_op;
    int index;
    state_op = random.chance(80) ? 3'(random.range(1, 3)) : 3'(random.below(8));
    immediate = random.next();
    if (state_op == STATE_METER || random.chance(30)) begin
      immediate[31:8] = 24'(random.below(2048));
    end
    index = state_indices > 0 ? 17 * random.below(state_indices) + 3 : random.below(128);
    return action_entry(immediate, index, state_op, random.chance(release_percent));
  endfunction

  function automatic void push_actions(int count, int state_indices, int release_percent);
    repeat (count) begin
      int index;
      index = random.below(256);
      action_indices.push_back(index);
      push_command(CMD_AD_WRITE, 12'(index), 128'(random_action(state_indices, release_percent)));
    end
  endfunction

  // A flow is a vector whose key has a way in its bucket. The key bytes stay fixed and the other bytes change
  // from vector to vector. Needs the key select in the model, so it runs after a flush.
  function automatic void install_flow(int valid_percent);
    vector_t vector;
    bit [127:0] key;
    bit [7:0] bucket;
    bit [127:0] ways;
    bit [15:0] pointer_word;
    int way;
    vector = random.wide();
    key = model.stage_key(vector, 0, model.last_id());
    bucket = bucket_hash(key);
    ways = bucket_copy[bucket];
    pointer_word = random_pointer(valid_percent);
    if (action_indices.size() > 0 && random.chance(90)) begin
      pointer_word[7:0] = 8'(action_indices[random.below(action_indices.size())]);
    end
    if (!ways[63]) begin
      way = 0;
    end else if (!ways[127]) begin
      way = 1;
    end else begin
      way = random.below(2);
    end
    ways[64*way +: 64] = flow_way(key_tag(key), pointer_word);

    // Both ways hit now and then, where way 0 must win.
    if (random.chance(5)) begin
      ways[64*(1-way) +: 64] = flow_way(key_tag(key), random_pointer(80));
    end
    push_command(CMD_FC_WRITE, 12'({random.below(16), bucket}), ways);
    flows.push_back(vector);
  endfunction

  function automatic void install_flows(int count, int valid_percent);
    repeat (count) begin
      install_flow(valid_percent);
    end
  endfunction

  function automatic bit [31:0] key_byte_mask();
    bit [31:0] mask;
    bit unknown;
    mask = '0;
    for (int i = 0; i < 4; i++) begin
      bit [31:0] word;
      word = model.config_value(0, 12'(i), model.last_id(), unknown);
      for (int j = 0; j < 4; j++) begin
        mask[word[8*j +: 5]] = 1'b1;
      end
    end
    return mask;
  endfunction

  // A vector of a flow, with new bytes outside the key. A hit percent of 0 gives random vectors.
  function automatic vector_t flow_vector(int hit_percent, bit [31:0] key_mask);
    vector_t vector;
    vector = random.wide();
    if (flows.size() > 0 && random.chance(hit_percent)) begin
      vector_t flow;
      flow = flows[random.below(flows.size())];
      for (int b = 0; b < 32; b++) begin
        if (key_mask[b]) begin
          vector[8*b +: 8] = flow[8*b +: 8];
        end
      end
    end
    return vector;
  endfunction

  // A full stage setup: key select, miss pointer, profiles, action data and flows.
  task automatic setup_stage(int flow_count, int action_count, int state_indices, int release_percent,
                             bit default_key_select);
    if (!default_key_select) begin
      push_key_select();
    end
    push_miss_pointer(60);
    push_all_profiles();
    push_actions(action_count, state_indices, release_percent);
    flush();
    install_flows(flow_count, 90);
    flush();
  endtask

  // TRAFFIC
  // Percentages for one slot: both lanes, one lane, token, and the rest idle. Tokens are table and
  // configuration commands of this stage or passing ones.
  int both_percent = 70;
  int one_percent = 10;
  int token_percent = 12;
  int hit_percent = 80;
  int config_token_percent = 10;
  int passing_percent = 40;

  function automatic slot_t random_command();
    int roll;
    bit [3:0] op;
    bit [11:0] address;
    roll = random.below(100);
    op = 4'(random.range(3, 8));
    if (roll < config_token_percent) begin
      op = random.chance(50) ? CMD_CFG_READ : CMD_CFG_WRITE;
    end
    case (op)
      CMD_CFG_READ: address = random.chance(80) ? 12'(ADDR_PROFILE + random.below(64)) : 12'(random.below(4096));
      CMD_CFG_WRITE: address = random.chance(50) ? ADDR_MISS_POINTER : 12'(ADDR_PROFILE + random.below(64));
      CMD_FC_WRITE, CMD_FC_READ: begin
        address = 12'(random.below(4096));
        if (random.chance(50) && flows.size() > 0) begin
          address[7:0] = bucket_hash(model.stage_key(flows[random.below(flows.size())], 0, model.last_id()));
        end
      end
      CMD_AD_WRITE, CMD_AD_READ: begin
        address = 12'(random.below(4096));
        if (random.chance(60) && action_indices.size() > 0) begin
          address[7:0] = 8'(action_indices[random.below(action_indices.size())]);
        end
      end
      default: address = random.chance(60) ? 12'(17 * random.below(4) + 3 + 128 * random.below(32))
                                           : 12'(random.below(4096));
    endcase
    if (op == CMD_CFG_WRITE && address == ADDR_MISS_POINTER) begin
      return command_slot(op, address, 128'({16'(random.next()), random_pointer(60)}));
    end
    if (op == CMD_CFG_WRITE) begin
      return command_slot(op, address, 128'({16'(random.next()), random_instruction()}));
    end
    if (op == CMD_FC_WRITE) begin
      bit [127:0] ways;
      ways = bucket_copy[address[7:0]];
      if (random.chance(50)) begin
        ways[64*random.below(2) +: 64] = {random_pointer(80), 16'(random.next()), random.next()};
      end else if (flows.size() > 0) begin
        ways[64*random.below(2) +: 64] = flow_way(key_tag(model.stage_key(flows[random.below(flows.size())], 0,
                                                                          model.last_id())),
                                                  random_pointer(80));
      end
      bucket_copy[address[7:0]] = ways;
      return command_slot(op, address, ways);
    end
    if (op == CMD_AD_WRITE) begin
      return command_slot(op, address, 128'(random_action(4, 30)));
    end
    return command_slot(op, address, random_data());
  endfunction

  function automatic void push_traffic(int count);
    bit [31:0] key_mask;
    key_mask = key_byte_mask();
    repeat (count) begin
      int roll;
      roll = random.below(100);
      if (roll < both_percent) begin
        push(vector_slot(2'b11, flow_vector(hit_percent, key_mask), flow_vector(hit_percent, key_mask)));
      end else if (roll < both_percent + one_percent) begin
        push(vector_slot(random.chance(50) ? 2'b01 : 2'b10, flow_vector(hit_percent, key_mask),
                         flow_vector(hit_percent, key_mask)));
      end else if (roll < both_percent + one_percent + token_percent) begin
        push(random.chance(passing_percent) ? passing_slot() : random_command());
      end else begin
        push(idle_slot());
      end
    end
  endfunction

  // READ-BACK
  function automatic void push_read_all();
    for (int i = 0; i < 256; i++) begin
      push_command(CMD_FC_READ, 12'(i), '0);
      push_command(CMD_AD_READ, 12'(i), '0);
    end
    for (int i = 0; i < 128; i++) begin
      push_command(CMD_ST_READ, 12'(i), '0);
    end
  endfunction

  function automatic void push_config_read_all();
    for (int i = 0; i < 4; i++) begin
      push_command(CMD_CFG_READ, 12'(i), '0);
    end
    push_command(CMD_CFG_READ, ADDR_MISS_POINTER, '0);
    for (int i = 0; i < 64; i++) begin
      push_command(CMD_CFG_READ, 12'(ADDR_PROFILE + i), '0);
    end
    foreach (EMPTY_ADDRESSES[i]) begin
      push_command(CMD_CFG_READ, EMPTY_ADDRESSES[i], '0);
    end
  endfunction

  // Fills every table and state entry, so that the sweep has something to clear.
  function automatic void push_fill_all();
    for (int i = 0; i < 256; i++) begin
      push_command(CMD_FC_WRITE, 12'(i), random_data());
      push_command(CMD_AD_WRITE, 12'(i), 128'(random_action(0, 50)));
    end
    for (int i = 0; i < 128; i++) begin
      push_command(CMD_ST_WRITE, 12'(i), random_data());
    end
    for (int i = 0; i < 4; i++) begin
      push_command(CMD_CFG_WRITE, 12'(i), 128'(random.next()));
    end
    push_miss_pointer(100);
    push_all_profiles();
  endfunction

  // TESTS
  task automatic start_up();
    core_reset(4);
  endtask

  // Both lanes busy with hits, actions and state updates, no tokens and no freeze. The window starts when
  // the stage is full and lasts about a microsecond.
  task automatic test_workload();
    int window;
    bit [31:0] key_mask;
    realtime window_start;
    realtime window_end;
    setup_stage(48, 64, 0, 20, 1'b0);
    key_mask = key_byte_mask();
    window = 1100;
    repeat (window + 2 * STEPS + 20) begin
      push(vector_slot(2'b11, flow_vector(85, key_mask), flow_vector(85, key_mask)));
    end
    wait_cycles(2 * STEPS);
    window_open = 1'b1;
    window_start = $realtime;
    wait_cycles(window);
    window_open = 1'b0;
    window_end = $realtime;
    $display("FIGURE steady_start_ns %0d", $rtoi(window_start / 1ns));
    $display("FIGURE steady_end_ns %0d", $rtoi(window_end / 1ns));
    if (window_short_slots != 0) begin
      report_error($sformatf("%0d slots of the window had an idle lane", window_short_slots));
    end
    for (int i = 0; i < 128; i++) begin
      push_command(CMD_ST_READ, 12'(i), '0);
    end
  endtask

  // Mixed vectors and tokens of every kind, a new key select in each phase.
  task automatic test_traffic();
    freeze_percent = 8;
    for (int phase = 0; phase < 3; phase++) begin
      action_indices.delete();
      for (int b = 0; b < 256; b++) begin
        bucket_copy[b] = model.read_value(CMD_FC_READ, 16'(b), model.last_id(), unknown_bit);
      end
      flows.delete();
      setup_stage(32, 48, phase == 1 ? 4 : 0, 30, phase == 0);
      push_traffic(900);
      flush();
    end
    push_config_read_all();
  endtask

  // Table and register commands back to back, with lookups of the same entries just before and after.
  task automatic test_tables();
    bit [31:0] key_mask;
    freeze_percent = 4;
    push_read_all();
    push_config_read_all();
    flush();
    setup_stage(24, 32, 4, 30, 1'b0);
    key_mask = key_byte_mask();

    // write then read at once, every kind
    for (int round = 0; round < 200; round++) begin
      slot_t write;
      bit [11:0] address;
      write = random_command();
      address = write.data0[ADDRESS_LSB +: 12];
      if (random.chance(50)) begin
        push(vector_slot(2'b11, flow_vector(90, key_mask), flow_vector(90, key_mask)));
      end
      push(write);
      if (random.chance(60)) begin
        push(vector_slot(2'b11, flow_vector(90, key_mask), flow_vector(90, key_mask)));
      end
      case (write.data0[OP_LSB +: 4])
        CMD_CFG_WRITE: push_command(CMD_CFG_READ, address, '0);
        CMD_FC_WRITE: push_command(CMD_FC_READ, address, '0);
        CMD_AD_WRITE: push_command(CMD_AD_READ, address, '0);
        CMD_ST_WRITE: push_command(CMD_ST_READ, address, '0);
        default: push(write);
      endcase
    end

    // passing tokens of every op and hop
    for (int op = 1; op <= 8; op++) begin
      for (int hop = 0; hop < 16; hop++) begin
        bit [127:0] data;
        data = is_read(4'(op)) && hop != 0 ? 128'h0 : random_data();
        push(token_slot(token_payload(4'(op), 16'(random.next()), data, 4'(hop), hop == 0)));
      end
    end

    // Every key byte takes every vector byte once, with hits on both lanes.
    for (int offset = 0; offset < 32; offset++) begin
      flush();
      push_key_rotation(offset);
      flush();
      install_flows(4, 100);
      flush();
      key_mask = key_byte_mask();
      repeat (24) begin
        push(vector_slot(2'b11, flow_vector(100, key_mask), flow_vector(100, key_mask)));
      end
    end

    // key select changes, then flows again
    for (int phase = 0; phase < 2; phase++) begin
      flush();
      push_key_select();
      push_config_read_all();
      flush();
      install_flows(24, 90);
      flush();
      push_traffic(400);
    end
    flush();
    push_read_all();
  endtask

  // Hot state indices in both lanes, with state writes and reads between the updates.
  task automatic test_state();
    bit [31:0] key_mask;
    freeze_percent = 6;
    setup_stage(16, 24, 2, 10, 1'b1);
    key_mask = key_byte_mask();
    for (int i = 0; i < 4; i++) begin
      push_command(CMD_ST_WRITE, 12'(17 * i + 3), random_data());
    end
    repeat (1500) begin
      int roll;
      roll = random.below(100);
      if (roll < 80) begin
        push(vector_slot(random.chance(85) ? 2'b11 : 2'(random.range(1, 2)), flow_vector(95, key_mask),
                         flow_vector(95, key_mask)));
      end else if (roll < 88) begin
        push_command(CMD_ST_READ, 12'(17 * random.below(2) + 3), '0);
      end else if (roll < 92) begin
        push_command(CMD_ST_WRITE, 12'(17 * random.below(2) + 3), random_data());
      end else if (roll < 95) begin
        push_command(CMD_AD_WRITE, 12'(action_indices[random.below(action_indices.size())]),
                     128'(random_action(2, 10)));
      end else begin
        push(idle_slot());
      end
    end
    flush();
    for (int i = 0; i < 4; i++) begin
      push_command(CMD_ST_READ, 12'(17 * i + 3), '0);
    end
  endtask

  // Freeze in long and short runs, also during the sweep, with other inputs shown while frozen.
  task automatic test_freeze();
    freeze_percent = 35;
    freeze_in_sweep = 1'b1;
    setup_stage(32, 48, 4, 30, 1'b0);
    push_traffic(1200);
    flush();
    core_reset(3);
    push_read_all();
    flush();
    setup_stage(32, 48, 4, 30, 1'b0);
    push_traffic(600);
    flush();
    freeze_percent = 80;
    push_traffic(200);
  endtask

  // Core resets of one, two and many cycles with vectors and tokens in every step of both lanes. The sweep
  // must clear what was written before, and nothing from before the reset may leave.
  task automatic test_core_reset();
    int lengths [4] = '{1, 2, 17, 1};
    bit [31:0] key_mask;
    freeze_percent = 5;
    foreach (lengths[r]) begin
      setup_stage(24, 32, 4, 40, 1'b0);
      push_fill_all();
      flush();
      install_flows(16, 100);
      flush();
      key_mask = key_byte_mask();
      slots_in_reset = r == 2;
      freeze_percent = r == 2 ? 30 : 5;
      repeat (40) begin
        if (random.chance(40)) begin
          push(random.chance(50) ? passing_slot() : random_command());
        end else begin
          push(vector_slot(2'b11, flow_vector(90, key_mask), flow_vector(90, key_mask)));
        end
      end
      wait_cycles(STEPS + random.below(20));
      core_reset(lengths[r], r != 1);

      // A second reset in the middle of the sweep starts it again.
      if (r == 1) begin
        wait_cycles(random.range(20, 200));
        core_reset(2);
      end
      push_read_all();
      push_config_read_all();
      flush();
    end
    slots_in_reset = 1'b0;
    setup_stage(24, 32, 4, 40, 1'b0);
    push_traffic(300);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    model = new(ACTION_UNITS);
    for (int k = 1; k <= STEPS; k++) begin
      expected[k] = EMPTY_SLOT;
    end
    for (int b = 0; b < 256; b++) begin
      bucket_copy[b] = '0;
    end
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "tables": test_tables();
      "state": test_state();
      "freeze": test_freeze();
      "core_reset": test_core_reset();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    freeze_percent = 0;
    drain();
    finish_run();
  end

endmodule
