package mau_ref_pkg;

  // SIZES
  localparam int STAGES = 4;
  localparam int LANES = 2;
  localparam int PROFILES = 4;
  localparam int MAX_UNITS = 16;
  localparam int SWEEP_CYCLES = 264;
  localparam int LATENCY = 42;         // ingress to egress with no replay, wait, token or freeze

  // RING COMMANDS
  localparam bit [3:0] CMD_CFG_WRITE = 4'h1;
  localparam bit [3:0] CMD_CFG_READ = 4'h2;
  localparam bit [3:0] CMD_FC_WRITE = 4'h3;
  localparam bit [3:0] CMD_FC_READ = 4'h4;
  localparam bit [3:0] CMD_AD_WRITE = 4'h5;
  localparam bit [3:0] CMD_AD_READ = 4'h6;
  localparam bit [3:0] CMD_ST_WRITE = 4'h7;
  localparam bit [3:0] CMD_ST_READ = 4'h8;
  localparam bit [3:0] RSP_DONE = 4'h9;
  localparam bit [3:0] RSP_REFUSED = 4'hA;
  localparam bit [3:0] RSP_DATA32 = 4'hB;
  localparam bit [3:0] RSP_DATA64 = 4'hC;
  localparam bit [3:0] RSP_DATA128 = 4'hD;

  // TOP REGISTERS
  localparam bit [15:0] ADDR_FLOW_KEY_MASK = 16'hF000;
  localparam bit [15:0] ADDR_ID = 16'hF001;
  localparam bit [15:0] ADDR_DIVERT_COUNT = 16'hF002;
  localparam bit [31:0] ID_VALUE = 32'h4D41_5531;
  localparam bit [27:0] FLOW_KEY_MASK_RESET = 28'hFFF_FFFF;

  // STAGE REGISTERS
  localparam bit [11:0] ADDR_KEY_SELECT = 12'h000;
  localparam bit [11:0] ADDR_MISS_POINTER = 12'h010;
  localparam bit [11:0] ADDR_PROFILE = 12'h100;

  // STATE OPERATIONS
  localparam bit [2:0] STATE_NONE = 3'd0;
  localparam bit [2:0] STATE_COUNT = 3'd1;
  localparam bit [2:0] STATE_ADD = 3'd2;
  localparam bit [2:0] STATE_METER = 3'd3;

  // ACTION UNIT OPCODES
  localparam bit [3:0] OP_NOP = 4'd0;
  localparam bit [3:0] OP_MOV = 4'd1;
  localparam bit [3:0] OP_ADD = 4'd2;
  localparam bit [3:0] OP_SUB = 4'd3;
  localparam bit [3:0] OP_AND = 4'd4;
  localparam bit [3:0] OP_OR = 4'd5;
  localparam bit [3:0] OP_XOR = 4'd6;
  localparam bit [3:0] OP_SETI = 4'd7;
  localparam bit [3:0] OP_ADDI = 4'd8;
  localparam bit [3:0] OP_ANDI = 4'd9;
  localparam bit [3:0] OP_ORI = 4'd10;
  localparam bit [3:0] OP_XORI = 4'd11;

  // ENTRY KINDS OF THE TABLE HISTORY
  localparam int KIND_CONFIG = 0;
  localparam int KIND_FLOW = 1;
  localparam int KIND_ACTION = 2;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef bit [255:0] vector_t;

  // FRAME LENGTHS
  function automatic int frame_words(bit [3:0] command);
    case (command)
      CMD_CFG_WRITE: return 4;
      CMD_CFG_READ: return 2;
      CMD_FC_WRITE: return 10;
      CMD_FC_READ: return 2;
      CMD_AD_WRITE: return 6;
      CMD_AD_READ: return 2;
      CMD_ST_WRITE: return 10;
      CMD_ST_READ: return 2;
      RSP_DONE: return 1;
      RSP_REFUSED: return 1;
      RSP_DATA32: return 3;
      RSP_DATA64: return 5;
      RSP_DATA128: return 9;
      default: return 0;
    endcase
  endfunction

  function automatic bit [3:0] response_command(bit [3:0] command);
    case (command)
      CMD_CFG_READ: return RSP_DATA32;
      CMD_AD_READ: return RSP_DATA64;
      CMD_FC_READ: return RSP_DATA128;
      CMD_ST_READ: return RSP_DATA128;
      default: return RSP_DONE;
    endcase
  endfunction

  function automatic bit is_read(bit [3:0] command);
    return command inside {CMD_CFG_READ, CMD_FC_READ, CMD_AD_READ, CMD_ST_READ};
  endfunction

  // Data words of a request, most significant first.
  function automatic int data_words(bit [3:0] command);
    return frame_words(command) > 2 ? frame_words(command) - 2 : 0;
  endfunction

  // HASHES
  function automatic bit [223:0] flow_key(vector_t vector, bit [27:0] mask);
    bit [223:0] key;
    for (int k = 0; k < 28; k++) begin
      key[8*k +: 8] = mask[k] ? vector[8*k +: 8] : 8'h00;
    end
    return key;
  endfunction

  function automatic bit [11:0] flow_index(vector_t vector, bit [27:0] mask);
    bit [223:0] key;
    bit [11:0] crc;
    bit feedback;
    key = flow_key(vector, mask);
    crc = '0;
    for (int i = 223; i >= 0; i--) begin
      feedback = crc[11] ^ key[i];
      crc = {crc[10:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 12'h80F;
      end
    end
    return crc;
  endfunction

  function automatic bit [7:0] bucket_hash(bit [127:0] key);
    bit [7:0] crc;
    bit feedback;
    crc = '0;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic bit [47:0] key_tag(bit [127:0] key);
    return key[47:0] ^ key[95:48] ^ {key[127:96], 16'h0000};
  endfunction

  // ENCODERS
  function automatic bit [15:0] instruction(bit [3:0] op, int destination, int source_a, int source_b);
    return {op, 3'(destination), 3'(source_a), 3'(source_b), 3'b000};
  endfunction

  function automatic bit [63:0] action_entry(bit [31:0] immediate, int state_index, bit [2:0] state_op,
                                             bit release_bit);
    return {21'h0, release_bit, state_op, 7'(state_index), immediate};
  endfunction

  function automatic bit [15:0] pointer(int profile, int action_index);
    return {1'b1, 1'b0, 2'(profile), 4'h0, 8'(action_index)};
  endfunction

  function automatic bit [63:0] flow_way(bit [47:0] tag, bit [15:0] action_pointer);
    return {action_pointer, tag};
  endfunction

  function automatic bit [31:0] unit_result(bit [3:0] op, bit [31:0] a, bit [31:0] b, bit [31:0] immediate);
    case (op)
      OP_MOV: return a;
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_SETI: return immediate;
      OP_ADDI: return a + immediate;
      OP_ANDI: return a & immediate;
      OP_ORI: return a | immediate;
      OP_XORI: return a ^ immediate;
      default: return a;
    endcase
  endfunction

  function automatic bit unit_writes(bit [3:0] op);
    return op inside {[OP_MOV:OP_XORI]};
  endfunction

  // STATE UPDATE OF ONE VECTOR IN ONE STAGE
  typedef struct {
    int        stage;
    int        lane;
    int        index;
    bit [2:0]  op;
    bit [31:0] immediate;
    bit [15:0] length;
  } state_update_t;

  // One table or register version, written by the command with the given order number.
  typedef struct {
    int         id;
    bit         unknown;
    bit [127:0] value;
  } version_t;

  // Times of one update of a state entry, for reads that overlap traffic.
  typedef struct {
    longint time_in;
    longint time_out;
  } update_time_t;

  // A state entry with its value after every update since it was last known, in the order of the
  // updates (the order in which the lane's vectors left).
  class mau_state_entry;
    bit [63:0] value;
    bit tainted;
    bit [63:0] values[$];
    update_time_t times[$];

    function void restart(bit [63:0] start);
      value = start;
      tainted = 0;
      values.delete();
      times.delete();
      values.push_back(start);
    endfunction

    function new();
      restart('0);
    endfunction
  endclass

  // Output vector and state updates that the model expects for one input vector.
  class mau_prediction;
    vector_t data;
    bit unknown;
    bit [STAGES-1:0] releases;
    state_update_t updates[$];
  endclass

  class mau_ref_model;
    int action_units;

    // command order: index is the order number, 0 is the state before the first command
    longint send_time[$];
    longint done_time[$];
    bit refused[$];
    int alias_of[$];
    int reset_ids[$];
    int pending_ids[$];
    version_t history[int][$];

    // state banks, one entry per stage, lane and index
    mau_state_entry state[int];

    function new(int units = 8);
      action_units = units;
      send_time.push_back(0);
      done_time.push_back(0);
      refused.push_back(0);
      alias_of.push_back(0);
    endfunction

    // ENTRY KEYS
    static function int entry_key(int kind, int target, int index);
      return (kind << 20) | (target << 16) | index;
    endfunction

    static function int state_key(int stage, int lane, int index);
      return (stage << 8) | (lane << 7) | index;
    endfunction

    function bit [127:0] default_value(int key);
      int kind;
      int target;
      int index;
      bit [31:0] value;
      kind = key >> 20;
      target = (key >> 16) & 15;
      index = key & 16'hFFFF;
      if (kind != KIND_CONFIG) begin
        return '0;
      end
      if (target == 15) begin
        return index == 0 ? 128'(FLOW_KEY_MASK_RESET) : '0;
      end
      if (target > 3 || index >= 4) begin
        return '0;
      end
      for (int j = 0; j < 4; j++) begin
        value[8*j +: 8] = 8'(4 * index + j);
      end
      return 128'(value);
    endfunction

    // Stored bits of a configuration address, zero for an address that holds nothing.
    function bit [31:0] config_mask(int target, bit [11:0] address);
      if (target == 15) begin
        return address == 0 ? 32'h0FFF_FFFF : 32'h0;
      end
      if (target > 3) begin
        return 32'h0;
      end
      if (address < 4) begin
        return 32'h1F1F_1F1F;
      end
      if (address == ADDR_MISS_POINTER) begin
        return 32'h0000_B0FF;
      end
      if (address >= ADDR_PROFILE && address < ADDR_PROFILE + 16 * PROFILES && address[3:0] < action_units) begin
        return 32'h0000_FFF8;
      end
      return 32'h0;
    endfunction

    function int new_id(longint now = NEVER);
      send_time.push_back(now);
      done_time.push_back(NEVER);
      refused.push_back(0);
      alias_of.push_back(0);
      return send_time.size() - 1;
    endfunction

    function int last_id();
      return send_time.size() - 1;
    endfunction

    // COMMAND ORDER
    // A command gets its order number when it is queued for the ring, and its send time when its frame
    // starts. Commands reach the core in that order, because a refused frame is queued again under a
    // new number behind every frame queued before it.
    function void mark_sent(int id, longint now);
      send_time[id] = now;
      foreach (alias_of[other]) begin
        if (alias_of[other] == id && send_time[other] == NEVER) begin
          send_time[other] = now;
        end
      end
    endfunction

    function int begin_command(bit [3:0] command, bit [15:0] address, bit [127:0] data);
      int id;
      int target;
      int key;
      version_t version;
      id = new_id();
      pending_ids.push_back(id);
      target = address[15:12];
      version.id = id;
      version.unknown = 0;
      version.value = '0;
      key = -1;
      if (command == CMD_CFG_WRITE && config_mask(target, address[11:0]) != 0) begin
        key = entry_key(KIND_CONFIG, target, address[11:0]);
        version.value = 128'(data[31:0] & config_mask(target, address[11:0]));
      end
      if (command == CMD_FC_WRITE && target < 4) begin
        key = entry_key(KIND_FLOW, target, address[7:0]);
        version.value = data;
      end
      if (command == CMD_AD_WRITE && target < 4) begin
        key = entry_key(KIND_ACTION, target, address[7:0]);
        version.value = 128'(data[63:0]);
      end
      if (key >= 0) begin
        history[key].push_back(version);
      end
      return id;
    endfunction

    function void remove_pending(int id);
      foreach (pending_ids[i]) begin
        if (pending_ids[i] == id) begin
          pending_ids.delete(i);
          return;
        end
      end
    endfunction

    function void refuse_command(int id);
      refused[id] = 1;
      remove_pending(id);
      foreach (alias_of[other]) begin
        if (alias_of[other] == id) begin
          refused[other] = 1;
          remove_pending(other);
        end
      end
    endfunction

    function void complete_command(int id, longint now);
      done_time[id] = now;
      remove_pending(id);
      foreach (alias_of[other]) begin
        if (alias_of[other] == id) begin
          done_time[other] = now;
          remove_pending(other);
        end
      end
    endfunction

    // A command whose answer was lost in a ring reset may or may not have taken effect.
    function void lose_command(int id, longint now);
      mark_unknown(id);
      complete_command(id, now);
    endfunction

    function void mark_unknown(int id);
      foreach (history[key]) begin
        for (int i = 0; i < history[key].size(); i++) begin
          if (history[key][i].id == id) begin
            history[key][i].unknown = 1;
          end
        end
      end
    endfunction

    // A core reset is a command of its own that clears every table and register. A command still
    // queued runs after it. A command already sent may have run before the reset or after it, so its
    // entries become unknown after the reset.
    function void core_reset(longint now);
      int id;
      int open_ids[$];
      id = new_id(now);
      done_time[id] = now;
      reset_ids.push_back(id);
      open_ids = pending_ids;
      foreach (open_ids[i]) begin
        int copy;
        bit sent;
        sent = send_time[open_ids[i]] != NEVER;
        copy = new_id(sent ? now : NEVER);
        alias_of[copy] = open_ids[i];
        done_time[copy] = done_time[open_ids[i]];
        foreach (history[key]) begin
          int count;
          count = history[key].size();
          for (int v = 0; v < count; v++) begin
            if (history[key][v].id == open_ids[i]) begin
              version_t version;
              version = history[key][v];
              version.id = copy;
              version.unknown = sent;
              history[key].push_back(version);
            end
          end
        end
        pending_ids.push_back(copy);
      end
      state.delete();
    endfunction

    // Value of an entry with the commands up to order number limit applied.
    function bit [127:0] lookup(int key, int limit, output bit unknown);
      int reset_id;
      reset_id = 0;
      unknown = 0;
      foreach (reset_ids[i]) begin
        if (reset_ids[i] <= limit) begin
          reset_id = reset_ids[i];
        end
      end
      if (history.exists(key)) begin
        for (int i = history[key].size() - 1; i >= 0; i--) begin
          if (history[key][i].id <= limit && history[key][i].id > reset_id && !refused[history[key][i].id]) begin
            unknown = history[key][i].unknown;
            return history[key][i].value;
          end
        end
      end
      return default_value(key);
    endfunction

    function bit [31:0] config_value(int target, bit [11:0] address, int limit, output bit unknown);
      bit [127:0] value;
      value = lookup(entry_key(KIND_CONFIG, target, int'(address)), limit, unknown);
      return value[31:0];
    endfunction

    function bit [27:0] flow_key_mask(int limit, output bit unknown);
      return config_value(15, 12'h000, limit, unknown);
    endfunction

    // Order numbers that a transaction seen from time_in to time_out may have met, oldest first: every
    // command answered before time_in is in, and none sent after time_out.
    function void candidate_limits(longint time_in, longint time_out, ref int limits[$]);
      int low;
      int high;
      limits.delete();
      high = last_id();
      while (high > 0 && send_time[high] >= time_out) begin
        high--;
      end
      low = high;
      while (low > 0 && (refused[low] || done_time[low] >= time_in)) begin
        low--;
      end
      limits.push_back(low);
      for (int id = low + 1; id <= high; id++) begin
        if (!refused[id]) begin
          limits.push_back(id);
        end
      end
    endfunction

    // PIPELINE
    function bit [63:0] state_value(int stage, int lane, int index);
      int key;
      key = state_key(stage, lane, index);
      return state.exists(key) ? state[key].value : 64'h0;
    endfunction

    function bit state_tainted(int stage, int lane, int index);
      int key;
      key = state_key(stage, lane, index);
      return state.exists(key) && state[key].tainted;
    endfunction

    // One stage on the predicted vector.
    function void run_stage(int stage, int lane, int limit, mau_prediction result);
      bit [127:0] key;
      bit [127:0] ways;
      bit [47:0] tag;
      bit [15:0] action_pointer;
      bit [63:0] action;
      bit [31:0] containers [8];
      bit [31:0] written [8];
      bit [7:0] written_mask;
      bit [31:0] immediate;
      bit [2:0] op;
      bit unknown;
      int profile;

      // key crossbar and hash
      for (int m = 0; m < 16; m++) begin
        bit [31:0] select_word;
        bit [4:0] source;
        select_word = config_value(stage, 12'(m / 4), limit, unknown);
        result.unknown |= unknown;
        source = select_word[8 * (m % 4) +: 5];
        key[8*m +: 8] = result.data[8 * source +: 8];
      end
      tag = key_tag(key);

      // flow cache
      ways = lookup(entry_key(KIND_FLOW, stage, int'(bucket_hash(key))), limit, unknown);
      result.unknown |= unknown;
      if (ways[63] && ways[47:0] == tag) begin
        action_pointer = ways[63:48];
      end else if (ways[127] && ways[111:64] == tag) begin
        action_pointer = ways[127:112];
      end else begin
        action_pointer = 16'(config_value(stage, ADDR_MISS_POINTER, limit, unknown));
        result.unknown |= unknown;
      end
      if (!action_pointer[15]) begin
        return;
      end

      // action units
      action = 64'(lookup(entry_key(KIND_ACTION, stage, int'(action_pointer[7:0])), limit, unknown));
      result.unknown |= unknown;
      profile = action_pointer[13:12];
      immediate = action[31:0];
      result.releases[stage] = action[42];
      for (int c = 0; c < 8; c++) begin
        containers[c] = result.data[32*c +: 32];
        written[c] = '0;
      end
      written_mask = '0;
      for (int u = 0; u < action_units; u++) begin
        bit [31:0] word;
        bit [3:0] unit_op;
        word = config_value(stage, 12'(ADDR_PROFILE + 16 * profile + u), limit, unknown);
        result.unknown |= unknown;
        unit_op = word[15:12];
        if (unit_writes(unit_op)) begin
          written[word[11:9]] = unit_result(unit_op, containers[word[8:6]], containers[word[5:3]], immediate);
          written_mask[word[11:9]] = 1'b1;
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (written_mask[c]) begin
          result.data[32*c +: 32] = written[c];
        end
      end

      // stateful unit
      op = action[41:39];
      if (op inside {STATE_COUNT, STATE_ADD, STATE_METER}) begin
        state_update_t update;
        update.stage = stage;
        update.lane = lane;
        update.index = int'(action[38:32]);
        update.op = op;
        update.immediate = immediate;
        update.length = result.data[239:224];
        result.updates.push_back(update);
        if (op == STATE_METER) begin
          bit [31:0] level;
          result.unknown |= state_tainted(stage, lane, update.index);
          level = meter_next(state_value(stage, lane, update.index), update);
          result.data[255] = level > {immediate[31:8], 8'h00};
        end
      end
    endfunction

    static function bit [31:0] meter_next(bit [63:0] entry, state_update_t update);
      return entry[31:0] - (entry[31:0] >> update.immediate[3:0]) + 32'(update.length);
    endfunction

    function mau_prediction predict(vector_t vector, int lane, int limit);
      mau_prediction result;
      result = new;
      result.data = vector;
      result.unknown = 0;
      result.releases = '0;
      for (int s = 0; s < STAGES; s++) begin
        run_stage(s, lane, limit, result);
      end
      return result;
    endfunction

    // Vector as it enters a stage, and the key that the stage extracts from it.
    function vector_t stage_input(vector_t vector, int lane, int stage, int limit);
      mau_prediction result;
      result = new;
      result.data = vector;
      for (int s = 0; s < stage; s++) begin
        run_stage(s, lane, limit, result);
      end
      return result.data;
    endfunction

    function bit [127:0] stage_key(vector_t vector, int stage, int limit);
      bit [127:0] key;
      bit unknown;
      for (int m = 0; m < 16; m++) begin
        bit [31:0] select_word;
        select_word = config_value(stage, 12'(m / 4), limit, unknown);
        key[8*m +: 8] = vector[8 * select_word[8 * (m % 4) +: 5] +: 8];
      end
      return key;
    endfunction

    // Answer of a configuration or table read with the commands up to limit applied. DIVERT_COUNT and
    // state reads are not answered here.
    function bit [127:0] read_value(bit [3:0] command, bit [15:0] address, int limit, output bit unknown);
      int target;
      target = address[15:12];
      unknown = 0;
      case (command)
        CMD_CFG_READ: begin
          if (target == 15 && address[11:0] == 12'h001) begin
            return 128'(ID_VALUE);
          end
          if (config_mask(target, address[11:0]) == 0) begin
            return '0;
          end
          return 128'(config_value(target, address[11:0], limit, unknown));
        end
        CMD_FC_READ: begin
          return target < 4 ? lookup(entry_key(KIND_FLOW, target, int'(address[7:0])), limit, unknown) : '0;
        end
        CMD_AD_READ: begin
          return target < 4 ? lookup(entry_key(KIND_ACTION, target, int'(address[7:0])), limit, unknown) : '0;
        end
        default: return '0;
      endcase
    endfunction

    // Order numbers after which a read may have run: its own place, or after a core reset that it outlived.
    function void read_limits(int id, ref int limits[$]);
      limits.delete();
      limits.push_back(id - 1);
      foreach (alias_of[other]) begin
        if (alias_of[other] == id) begin
          limits.push_back(other - 1);
        end
      end
    endfunction

    // STATE
    function mau_state_entry state_entry(int stage, int lane, int index);
      int key;
      key = state_key(stage, lane, index);
      if (!state.exists(key)) begin
        state[key] = new;
      end
      return state[key];
    endfunction

    function void apply_updates(mau_prediction prediction, longint time_in, longint time_out);
      foreach (prediction.updates[i]) begin
        state_update_t update;
        mau_state_entry entry;
        update_time_t times;
        update = prediction.updates[i];
        entry = state_entry(update.stage, update.lane, update.index);
        case (update.op)
          STATE_COUNT: begin
            entry.value = {entry.value[63:32] + 32'h1, entry.value[31:0] + 32'(update.length)};
          end
          STATE_ADD: begin
            entry.value = entry.value + {32'h0, update.immediate};
          end
          default: begin
            bit [31:0] level;
            level = meter_next(entry.value, update);
            entry.value = {entry.value[63:32] + 32'(level > {update.immediate[31:8], 8'h00}), level};
          end
        endcase
        times.time_in = time_in;
        times.time_out = time_out;
        entry.values.push_back(entry.value);
        entry.times.push_back(times);
      end
    endfunction

    function void taint_updates(mau_prediction prediction);
      foreach (prediction.updates[i]) begin
        mau_state_entry entry;
        entry = state_entry(prediction.updates[i].stage, prediction.updates[i].lane, prediction.updates[i].index);
        entry.tainted = 1;
      end
    endfunction

    // A state write sets both lane entries. The testbench sends one only while no traffic uses the index.
    function void write_state(int stage, int index, bit [127:0] data);
      for (int lane = 0; lane < LANES; lane++) begin
        mau_state_entry entry;
        entry = state_entry(stage, lane, index);
        entry.restart(lane == 0 ? data[63:0] : data[127:64]);
      end
    endfunction

    // Whether a read sent at time_send and answered at time_answer may have returned value. Every
    // update that left before the read was sent is in it, and none that entered after the answer.
    // Returns 0 in checked when the entry cannot be checked.
    function bit state_matches(int stage, int lane, int index, longint time_send, longint time_answer,
                               bit [63:0] value, output bit checked, output bit [63:0] expected);
      mau_state_entry entry;
      int first;
      int last;
      entry = state_entry(stage, lane, index);
      checked = !entry.tainted;
      expected = entry.value;
      if (entry.tainted) begin
        return 1;
      end
      first = 0;
      last = entry.times.size();
      foreach (entry.times[i]) begin
        if (entry.times[i].time_out < time_send) begin
          first = i + 1;
        end
      end
      foreach (entry.times[i]) begin
        if (entry.times[i].time_in >= time_answer && i < last) begin
          last = i;
        end
      end
      expected = entry.values[first];
      for (int k = first; k <= last && k < entry.values.size(); k++) begin
        if (entry.values[k] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
