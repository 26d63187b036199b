module mau_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mau_ref_pkg::*;
  import mau_tb_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 6000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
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

  // The ring clock starts at an odd phase, so its edges walk across the core cycle.
  initial begin
    #(1.777ns);
    forever begin
      ring_clk = 1'b1;
      #(2.5ns);
      ring_clk = 1'b0;
      #(2.5ns);
    end
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   ing_valid = '0;
  logic [1:0]   ing_ready;
  logic [255:0] ing_data0 = '0;
  logic [255:0] ing_data1 = '0;
  logic [1:0]   egr_valid;
  logic [1:0]   egr_ready = '0;
  logic [255:0] egr_data0;
  logic [255:0] egr_data1;
  logic [15:0]  ring_in = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out;
  logic         ring_out_valid;
  logic [15:0]  scan_out;
  logic         scan_ring_out;

  mau_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data0      (ing_data0),
    .ing_data1      (ing_data1),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data0      (egr_data0),
    .egr_data1      (egr_data1),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // TESTBENCH STATE
  string test_name = "workload";
  int seed = 1;
  int profile_offset = 0;
  bit verbose = 1'b0;
  mau_random random;
  mau_ref_model model;
  mau_scoreboard scoreboard;
  mau_ring_agent agent;

  longint now = 0;                    // core cycles
  int next_sequence = 1;

  // stimulus and egress policy
  vector_t ingress_queue [2][$];
  int ingress_group [2][$];
  int ingress_idle_percent = 0;
  int egress_ready_percent [2] = '{100, 100};
  bit egress_hold [2] = '{1'b0, 1'b0};

  // Reset mirrors. A domain is in reset from two or three of its edges after the port falls until two or
  // three edges after it rises, so the bench keeps three flops of the port: outputs must be low while the
  // domain is in reset under both counts, and a transfer is lost if it meets either.
  logic [2:0] core_sync = '0;
  logic [2:0] ring_sync = '0;
  bit core_in_reset = 1'b1;           // under either count
  bit ring_in_reset = 1'b1;
  bit checks_armed = 1'b0;
  longint core_reset_end = 0;         // first edge out of reset under both counts
  longint core_reset_end_early = 0;   // first edge out of reset under one count
  longint ring_edges = 0;
  bit core_surely_in_reset = 1'b1;
  bit core_port_seen = 1'b0;          // reset ports at the last edge of their clock
  bit ring_port_seen = 1'b0;

  longint accept_time [2] = '{0, 0};  // cycle of each lane's last ingress transfer

  // egress measurement window
  bit window_open = 1'b0;
  longint window_cycles = 0;
  longint window_vectors = 0;
  longint last_delivery = 0;

  // ring transmit and receive
  mau_frame transmit_frame;
  bit transmit_busy = 1'b0;
  int transmit_position = 0;
  longint transmit_words = 0;
  int transmit_gap = 0;
  int frame_gap = 1;
  bit ring_hold = 1'b0;
  bit ring_hold_until_reset_end = 1'b0;
  bit [15:0] receive_words[$];

  // CORE DOMAIN MONITOR AND DRIVER
  always @(posedge core_clk) begin
    bit in_reset;
    bit surely_in_reset;
    vector_t lane_data;
    now++;
    in_reset = !core_sync[1] || !core_sync[2];
    surely_in_reset = !core_sync[1] && !core_sync[2];
    core_sync <= {core_sync[1:0], core_rst_n};

    if (surely_in_reset && !core_surely_in_reset) begin
      scoreboard.core_reset(now);
    end
    core_surely_in_reset = surely_in_reset;
    if (in_reset) begin
      core_reset_end = now + 1;
    end
    if (surely_in_reset) begin
      core_reset_end_early = now + 1;
    end
    core_in_reset = in_reset;

    if (checks_armed) begin
      if ($isunknown(ing_ready) || $isunknown(egr_valid)) begin
        report_error($sformatf("cycle %0d: ing_ready %b egr_valid %b unknown", now, ing_ready, egr_valid));
      end
      if (surely_in_reset && (ing_ready != 2'b00 || egr_valid != 2'b00)) begin
        report_error($sformatf("cycle %0d: ing_ready %b egr_valid %b during core reset", now, ing_ready, egr_valid));
      end
      if (!surely_in_reset && now - core_reset_end_early < 256 && ing_ready != 2'b00) begin
        report_error($sformatf("cycle %0d: ing_ready high %0d cycles after the core reset, inside the table sweep",
                               now, now - core_reset_end_early));
      end
      if (test_mode && !core_port_seen && (ing_ready != 2'b00 || egr_valid != 2'b00)) begin
        report_error($sformatf("cycle %0d: ing_ready %b egr_valid %b with the core reset port low in test mode",
                               now, ing_ready, egr_valid));
      end
    end
    core_port_seen = core_rst_n;

    // transfers of this edge, lane 0 first
    for (int lane = 0; lane < 2; lane++) begin
      if (ing_valid[lane] && ing_ready[lane] === 1'b1) begin
        if (verbose) begin
          $display("in  %0d lane %0d: %h", now, lane, lane == 0 ? ing_data0 : ing_data1);
        end
        scoreboard.accept(lane, lane == 0 ? ing_data0 : ing_data1, now, ingress_group[lane][0]);
        accept_time[lane] = now;
        void'(ingress_queue[lane].pop_front());
        void'(ingress_group[lane].pop_front());
      end
    end
    // A delivery that meets the reset under either count is lost, as are the outputs of a domain whose
    // registers have not yet taken the reset after power-up.
    for (int lane = 0; lane < 2; lane++) begin
      if (!in_reset && egr_valid[lane] === 1'b1 && egr_ready[lane]) begin
        if (verbose) begin
          $display("out %0d lane %0d: %h", now, lane, lane == 0 ? egr_data0 : egr_data1);
        end
        scoreboard.deliver(lane, lane == 0 ? egr_data0 : egr_data1, now);
        last_delivery = now;
        if (window_open) begin
          window_vectors++;
        end
      end
    end
    if (window_open) begin
      window_cycles++;
    end

    // next values
    for (int lane = 0; lane < 2; lane++) begin
      bit present;
      present = ingress_queue[lane].size() > 0
                && (ing_valid[lane] || !random.chance(ingress_idle_percent));
      ing_valid[lane] <= present;
      lane_data = present ? ingress_queue[lane][0] : random.wide();
      if (lane == 0) begin
        ing_data0 <= lane_data;
      end else begin
        ing_data1 <= lane_data;
      end
      egr_ready[lane] <= !egress_hold[lane] && random.chance(egress_ready_percent[lane]);
    end

    if (scoreboard.outstanding_count() == 0) begin
      last_delivery = now;
    end
    if (now - last_delivery > STALL_LIMIT) begin
      report_error($sformatf("cycle %0d: no vector left for %0d cycles with %0d inside", now, STALL_LIMIT,
                             scoreboard.outstanding_count()));
      last_delivery = now;
    end
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  end

  // RING DOMAIN MONITOR AND DRIVER
  always @(posedge ring_clk) begin
    bit in_reset;
    bit surely_in_reset;
    bit [15:0] word;
    ring_edges++;
    in_reset = !ring_sync[1] || !ring_sync[2];
    surely_in_reset = !ring_sync[1] && !ring_sync[2];
    ring_sync <= {ring_sync[1:0], ring_rst_n};

    if (checks_armed) begin
      if ($isunknown(ring_out_valid)) begin
        report_error($sformatf("cycle %0d: ring_out_valid unknown", now));
      end
      if (surely_in_reset && ring_out_valid) begin
        report_error($sformatf("cycle %0d: ring_out_valid high during ring reset", now));
      end
      if (test_mode && !ring_port_seen && ring_out_valid) begin
        report_error($sformatf("cycle %0d: ring_out_valid high with the ring reset port low in test mode", now));
      end
    end

    // In test mode the port resets the node from its next edge on, ahead of the mirror flops.
    if (test_mode && (!ring_port_seen || !ring_rst_n)) begin
      in_reset = 1'b1;
    end
    ring_port_seen = ring_rst_n;

    // receive
    if (verbose && (ring_out_valid !== 1'b0 || ring_in_valid || in_reset)) begin
      $display("ring %0d: in %b %04h out %b %04h%s", now, ring_in_valid, ring_in, ring_out_valid, ring_out,
               in_reset ? " reset" : "");
    end
    if (ring_out_valid === 1'b1) begin
      receive_words.push_back(ring_out);
    end else if (receive_words.size() > 0) begin
      agent.frame_received(receive_words, now, in_reset);
      receive_words.delete();
    end
    if (!in_reset && ring_in_reset) begin
      agent.ring_reset_ended(ring_edges - 1, now);
    end
    ring_in_reset = in_reset;
    agent.check_deadlines(now);

    // transmit
    // A held frame may start in the last cycle of a ring reset, so that the node sees its first word in
    // the first cycle after the reset.
    if (ring_hold_until_reset_end && ring_sync[1] && !ring_sync[2]) begin
      ring_hold = 1'b0;
    end
    if (!transmit_busy && transmit_gap == 0 && !ring_hold && agent.transmit.size() > 0) begin
      if (agent.transmit[0].not_before <= now
          && (!agent.transmit[0].is_request || agent.in_flight() < agent.window)) begin
        transmit_frame = agent.transmit.pop_front();
        transmit_busy = 1'b1;
        transmit_position = 0;
        agent.frame_started(transmit_frame, now, ring_edges);
      end
    end
    if (transmit_busy) begin
      word = transmit_frame.words[transmit_position];
      ring_in_valid <= 1'b1;
      ring_in <= word;
      transmit_position++;
      transmit_words++;
      if (transmit_position == transmit_frame.words.size()) begin
        transmit_busy = 1'b0;
        transmit_gap = frame_gap;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in <= 16'(random.next());
      if (transmit_gap > 0) begin
        transmit_gap--;
      end
    end
  end

  // RUN END
  task automatic finish_run();
    $display("vectors in %0d, out %0d, lost in core resets %0d, unchecked %0d; state reads checked %0d, unchecked %0d",
             scoreboard.accepted, scoreboard.delivered, scoreboard.dropped, scoreboard.unchecked,
             scoreboard.state_reads_checked, scoreboard.state_reads_unchecked);
    $display("ring frames sent %0d, answers %0d, refusals %0d, passed %0d, lost in ring resets %0d",
             agent.sent, agent.answers, agent.refusals, agent.passed, agent.lost);
    $display("FIGURE cycles %0d", now);
    if (error_count > 0) begin
      $display("BENCH FAIL %s", first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Watchdog on simulated time, for a hang that stops both clocks' work.
  initial begin
    longint limit_cycles;
    limit_cycles = 150000;
    void'($value$plusargs("cycles=%d", limit_cycles));
    wait (now >= limit_cycles);
    report_error($sformatf("watchdog: run did not end within %0d cycles", limit_cycles));
    finish_run();
  end

  // WAITS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring_idle(int limit = 20000);
    longint start;
    start = now;
    while (agent.open_count() > 0 || transmit_busy) begin
      @(posedge core_clk);
      if (now - start > limit) begin
        report_error($sformatf("cycle %0d: ring requests still open after %0d cycles", now, limit));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    longint start;
    start = now;
    while (ingress_queue[0].size() > 0 || ingress_queue[1].size() > 0 || scoreboard.outstanding_count() > 0) begin
      @(posedge core_clk);
      if (now - start > limit) begin
        report_error($sformatf("cycle %0d: %0d vectors still inside after %0d cycles", now,
                               scoreboard.outstanding_count() + ingress_queue[0].size() + ingress_queue[1].size(),
                               limit));
        return;
      end
    end
  endtask

  // RESETS
  // Reset ports are asynchronous, so they change away from either clock edge.
  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(0.3ns);
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    #(0.2ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(posedge ring_clk);
    #(1.1ns);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(0.9ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_sweep_over();
    while (core_in_reset || now - core_reset_end < SWEEP_CYCLES + 8) begin
      @(posedge core_clk);
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(0.7ns);
    ring_rst_n = 1'b1;
    #(3.1ns);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    checks_armed = 1'b1;
    wait_sweep_over();
  endtask

  // RING COMMANDS
  function automatic mau_request command(bit [3:0] code, int target, int address, bit [127:0] data = '0);
    return agent.send(code, {4'(target), 12'(address)}, data);
  endfunction

  function automatic void write_config(int target, int address, bit [31:0] value);
    void'(command(CMD_CFG_WRITE, target, address, 128'(value)));
  endfunction

  function automatic void write_flow(int stage, int bucket, bit [127:0] ways);
    void'(command(CMD_FC_WRITE, stage, bucket, ways));
  endfunction

  function automatic void write_action(int stage, int index, bit [63:0] entry);
    void'(command(CMD_AD_WRITE, stage, index, 128'(entry)));
  endfunction

  function automatic void write_state(int stage, int index, bit [63:0] lane0, bit [63:0] lane1);
    void'(command(CMD_ST_WRITE, stage, index, {lane1, lane0}));
  endfunction

  function automatic void read_state(int stage, int index);
    void'(command(CMD_ST_READ, stage, index));
  endfunction

  task automatic read_divert_count(output bit [31:0] value);
    void'(command(CMD_CFG_READ, 15, ADDR_DIVERT_COUNT[11:0]));
    wait_ring_idle();
    value = agent.divert_count;
  endtask

  // VECTORS
  // Field bytes 0 to 23 name the flow, bytes 24 to 27 carry the sequence number, and the metadata
  // holds a random length and random opaque bits.
  function automatic vector_t make_vector(bit [191:0] fields);
    vector_t vector;
    vector[191:0] = fields;
    vector[223:192] = 32'(next_sequence++);
    vector[239:224] = 16'(random.range(64, 1518));
    vector[255:240] = 16'(random.next());
    return vector;
  endfunction

  function automatic void push_data(int lane, vector_t vector, int group = 0);
    ingress_queue[lane].push_back(vector);
    ingress_group[lane].push_back(group);
  endfunction

  function automatic void push_vector(int lane, bit [191:0] fields, int group = 0);
    push_data(lane, make_vector(fields), group);
  endfunction

  function automatic bit [191:0] random_fields();
    return 192'(random.wide());
  endfunction

  function automatic bit [27:0] current_mask();
    bit unknown;
    return model.flow_key_mask(model.last_id(), unknown);
  endfunction

  // TABLE SET-UP
  // A flow is installed in a stage by writing the whole bucket that its key selects there.
  function automatic bit install_flow(int stage, bit [191:0] fields, bit [15:0] action_pointer);
    vector_t vector;
    bit [127:0] key;
    bit [127:0] ways;
    bit [47:0] tag;
    bit unknown;
    int bucket;
    vector = model.stage_input(make_vector(fields), 0, stage, model.last_id());
    key = model.stage_key(vector, stage, model.last_id());
    bucket = bucket_hash(key);
    tag = key_tag(key);
    ways = model.lookup(mau_ref_model::entry_key(KIND_FLOW, stage, bucket), model.last_id(), unknown);
    if (!ways[63] || ways[47:0] == tag) begin
      ways[63:0] = flow_way(tag, action_pointer);
    end else if (!ways[127] || ways[111:64] == tag) begin
      ways[127:64] = flow_way(tag, action_pointer);
    end else begin
      return 0;
    end
    write_flow(stage, bucket, ways);
    return 1;
  endfunction

  function automatic int flow_bucket(int stage, bit [191:0] fields);
    vector_t vector;
    vector = model.stage_input(make_vector(fields), 0, stage, model.last_id());
    return bucket_hash(model.stage_key(vector, stage, model.last_id()));
  endfunction

  // Profiles of one stage. Profiles 0 and 1 give every unit a container of its own (in profile 0 the
  // last unit shares one with unit 0), and profiles 2 and 3 have two units write one container, so
  // every unit is seen and the highest one wins. A unit that writes a key container (0 to 3) reads
  // only key containers and immediates, so that each flow keeps one path through the tables, and no
  // unit writes container 6 (the sequence number). The opcodes move with the run, so that each unit
  // executes every opcode over the runs.
  function automatic void write_profiles(int stage);
    int containers [7] = '{0, 1, 2, 3, 4, 5, 7};
    for (int profile = 0; profile < PROFILES; profile++) begin
      int units;
      units = profile == 0 ? model.action_units : (profile == 1 ? 7 : (profile == 2 ? 4 : 2));
      for (int unit = 0; unit < units; unit++) begin
        int slot;
        int destination;
        int source_a;
        int source_b;
        bit [3:0] op;
        case (profile)
          0: slot = unit + stage;
          1: slot = unit + stage + 3;
          2: slot = unit / 2 + stage + 4;
          default: slot = stage + 6;
        endcase
        destination = containers[slot % 7];
        op = 4'(1 + (5 * unit + 3 * profile + 7 * stage + profile_offset) % 11);
        if (destination < 4) begin
          source_a = (unit + profile) % 4;
          source_b = (unit + profile + stage + 1) % 4;
        end else begin
          source_a = containers[(3 * unit + profile) % 7];
          source_b = containers[(unit + 2 * profile + stage) % 7];
        end
        write_config(stage, ADDR_PROFILE + 16 * profile + unit, instruction(op, destination, source_a, source_b));
      end
    end
  endfunction

  // Action data of every stage:
  //   0..7    COUNT on index 0..7, one entry a flow
  //   8..11   METER on index 16..19, one entry a flow
  //   12      ADD on index 20
  //   13      COUNT on index 21, releasing in stages 0 and 2
  //   200     the miss entry: COUNT on index 100, with profile s in stage s
  // Entry n below 8 releases only in stage n mod 4. Flows take profile n mod 4, and stage 2 holds no odd
  // flow but the one of entry 13, so profile 3 of stage 2 stays free for changes in mid-traffic.
  localparam int DOUBLE_RELEASE_FLOW = 13;

  function automatic void write_actions(int stage);
    for (int i = 0; i < 8; i++) begin
      write_action(stage, i, action_entry(32'h0100_0000 * (stage + 1) + 32'(i), i, STATE_COUNT, i % 4 == stage));
    end
    for (int i = 0; i < 4; i++) begin
      write_action(stage, 8 + i, action_entry((32'd768 << (i + 1)) | 32'(16 * stage + i + 1), 16 + i, STATE_METER,
                                              1'b0));
    end
    write_action(stage, 12, action_entry(32'(17 + stage), 20, STATE_ADD, 1'b0));
    write_action(stage, DOUBLE_RELEASE_FLOW, action_entry(32'h0D00_0000 + 32'(stage), 21, STATE_COUNT,
                                                          stage == 0 || stage == 2));
    write_action(stage, 200, action_entry(32'h5A5A_0000 + 32'(stage), 100, STATE_COUNT, 1'b0));
    write_config(stage, ADDR_MISS_POINTER, pointer(stage, 200));
  endfunction

  bit [191:0] table_flows[$];

  // Flow n uses action entry n, or entry 12 past flow 13, with profile n mod 4 in every stage, except that
  // stage 2 holds no odd flow but flow 13, so the others take the miss entry there.
  task automatic setup_tables(int flow_count = 14);
    table_flows.delete();
    find_action_units();
    write_config(15, ADDR_FLOW_KEY_MASK[11:0], 28'h0FF_FFFF);
    for (int stage = 0; stage < STAGES; stage++) begin
      write_profiles(stage);
      write_actions(stage);
    end
    for (int f = 0; f < flow_count; f++) begin
      table_flows.push_back(random_fields());
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int f = 0; f < flow_count; f++) begin
        int action_index;
        if (stage == 2 && f % 2 == 1 && f != DOUBLE_RELEASE_FLOW) begin
          continue;
        end
        action_index = f <= DOUBLE_RELEASE_FLOW ? f : 12;
        void'(install_flow(stage, table_flows[f], pointer(f % 4, action_index)));
      end
    end
    wait_ring_idle();
  endtask

  // State indices that the action entries above update.
  function automatic void counter_indices(ref int indices [$]);
    indices = '{0, 1, 2, 3, 4, 5, 6, 7, 16, 17, 18, 19, 20, 21, 100};
  endfunction

  // Read every counter that the flows touched, once traffic has left, so the model checks the totals.
  task automatic read_counters();
    int indices [$];
    counter_indices(indices);
    for (int stage = 0; stage < STAGES; stage++) begin
      foreach (indices[i]) begin
        read_state(stage, indices[i]);
      end
    end
    wait_ring_idle();
  endtask

  // Fields of a flow with the base's stage keys whose index under the current mask is none of avoid.
  function automatic bit [191:0] distinct_flow(bit [11:0] avoid[$], bit [191:0] base);
    bit [27:0] mask;
    mask = current_mask();
    forever begin
      bit [191:0] fields;
      bit [11:0] index;
      int clashes[$];
      fields = base;
      fields[191:128] = {random.next(), random.next()};
      index = flow_index(256'(fields), mask);
      clashes = avoid.find_first_index with (item == index);
      if (clashes.size() == 0) begin
        return fields;
      end
    end
  endfunction

  // A second set of fields whose flow index equals that of fields, though the keys differ.
  function automatic bit [191:0] colliding_flow(bit [191:0] fields);
    bit [27:0] mask;
    bit [11:0] target;
    mask = current_mask();
    target = flow_index(256'(fields), mask);
    forever begin
      bit [191:0] other;
      other = fields;
      other[191:160] = random.next();
      other[159:148] = 12'(random.next());
      if (flow_index(256'(other), mask) == target && other != fields) begin
        return other;
      end
    end
  endfunction

  // TRAFFIC MIX
  bit [191:0] hot_flows[$];
  bit [191:0] pair_flows[$];
  bit [191:0] collide_flows[$];
  bit [11:0] recent_indices[$];
  bit [11:0] reserved_indices[$];

  localparam int GROUP_OTHER = 0;
  localparam int GROUP_HOT = 1;
  localparam int GROUP_PAIR = 2;
  localparam int GROUP_COLLIDE = 3;

  function automatic void reserve(bit [191:0] fields);
    reserved_indices.push_back(flow_index(256'(fields), current_mask()));
  endfunction

  // A flow that meets no vector in flight: its index differs from the last vectors' and every reserved one.
  function automatic bit [191:0] other_flow(int hit_percent);
    bit [191:0] base;
    bit [11:0] avoid[$];
    bit [191:0] fields;
    base = random.chance(hit_percent) && table_flows.size() > 0
           ? table_flows[random.below(table_flows.size())] : random_fields();
    avoid = {recent_indices, reserved_indices};
    fields = distinct_flow(avoid, base);
    recent_indices.push_back(flow_index(256'(fields), current_mask()));
    if (recent_indices.size() > 100) begin
      void'(recent_indices.pop_front());
    end
    return fields;
  endfunction

  function automatic void push_pairs(int pairs, int hot_percent, int pair_percent, int collide_percent,
                                     int hit_percent = 80);
    for (int p = 0; p < pairs; p++) begin
      if (pair_flows.size() > 0 && random.chance(pair_percent)) begin
        bit [191:0] fields;
        fields = pair_flows[random.below(pair_flows.size())];
        push_vector(0, fields, GROUP_PAIR);
        push_vector(1, fields, GROUP_PAIR);
        continue;
      end
      for (int lane = 0; lane < 2; lane++) begin
        int roll;
        roll = random.below(100);
        if (roll < hot_percent && hot_flows.size() > 0) begin
          push_vector(lane, hot_flows[random.below(hot_flows.size())], GROUP_HOT);
        end else if (roll < hot_percent + collide_percent && collide_flows.size() > 0) begin
          push_vector(lane, collide_flows[random.below(collide_flows.size())], GROUP_COLLIDE);
        end else begin
          push_vector(lane, other_flow(hit_percent), GROUP_OTHER);
        end
      end
    end
  endfunction

  function automatic void clear_mix();
    hot_flows.delete();
    pair_flows.delete();
    collide_flows.delete();
    reserved_indices.delete();
  endfunction

  // Every group's largest latency, for the record of the run.
  function automatic void print_latencies();
    string names [4] = '{"other flows", "hot flows", "same-flow pairs", "colliding flows"};
    for (int group = 0; group < 4; group++) begin
      if (scoreboard.max_latency_by_group.exists(group)) begin
        $display("largest latency of %s: %0d cycles", names[group], scoreboard.max_latency_by_group[group]);
      end
    end
  endfunction

  // WORKLOAD
  // Distinct flows at two vectors a cycle with egr_ready high. The window starts once the pipeline is
  // full and ends before the input runs out. Its start and end times bound the activity taken for power.
  task automatic test_workload();
    int window;
    bit [31:0] diverted;
    real rate;
    realtime window_start;
    realtime window_end;
    setup_tables();
    window = 1200;
    push_pairs(window + 400, 0, 0, 0, 85);
    while (scoreboard.delivered == 0) begin
      @(posedge core_clk);
    end
    wait_cycles(100);
    window_open = 1'b1;
    window_start = $realtime;
    wait_cycles(window);
    window_open = 1'b0;
    window_end = $realtime;
    $display("FIGURE steady_start_ns %0d", $rtoi(window_start / 1ns));
    $display("FIGURE steady_end_ns %0d", $rtoi(window_end / 1ns));
    if (ingress_queue[0].size() == 0 || ingress_queue[1].size() == 0) begin
      report_error("workload input ran out inside the measurement window");
    end
    wait_drained();
    rate = $floor(100.0 * window_vectors / window_cycles) / 100.0;
    $display("FIGURE vectors_per_cycle %0.2f", rate);
    $display("FIGURE latency_cycles %0d", scoreboard.max_latency);
    if (window_vectors < 2 * window_cycles) begin
      report_error($sformatf("%0d vectors left in %0d cycles, below two a cycle", window_vectors, window_cycles));
    end
    if (scoreboard.min_latency != LATENCY || scoreboard.max_latency != LATENCY) begin
      report_error($sformatf("latency from %0d to %0d cycles, not %0d", scoreboard.min_latency,
                             scoreboard.max_latency, LATENCY));
    end
    read_counters();
    read_divert_count(diverted);
    if (diverted != 0) begin
      report_error($sformatf("DIVERT_COUNT %0d with no conflicting flows", diverted));
    end
  endtask

  // RELEASES
  // A vector that transfers k cycles after an older vector of its flow, with no wait between them, is
  // decided while the older entry stands at line position k - 1. The entry stays real until the first
  // release on the older vector's path clears it at position 9(s+1)+2 for stage s, or until it leaves
  // after position 38. Each case sends its vectors on one lane exactly k cycles apart and counts the
  // diversions through DIVERT_COUNT.
  localparam int RELEASE_POSITION [4] = '{11, 20, 29, 38};
  localparam int LINE_END = 39;

  bit [31:0] divert_seen;

  // A vector pushed at a falling edge transfers at the second rising edge after it, so gaps start at 2.
  task automatic send_spaced(int lane, bit [191:0] flows [$], int gaps [$]);
    longint count;
    longint previous;
    previous = 0;
    foreach (flows[i]) begin
      if (i > 0) begin
        repeat (gaps[i - 1] - 2) @(negedge core_clk);
      end
      count = scoreboard.accepted;
      push_vector(lane, flows[i], GROUP_HOT);
      do begin
        @(negedge core_clk);
      end while (scoreboard.accepted == count);
      if (i > 0 && accept_time[lane] - previous != longint'(gaps[i - 1])) begin
        report_error($sformatf("cycle %0d: testbench sent vectors %0d cycles apart instead of %0d", now,
                               accept_time[lane] - previous, gaps[i - 1]));
      end
      previous = accept_time[lane];
    end
  endtask

  task automatic check_case(string name, int lane, bit [191:0] flows [$], int gaps [$], int expected);
    bit [31:0] count;
    send_spaced(lane, flows, gaps);
    wait_drained();
    read_divert_count(count);
    if (count - divert_seen != 32'(expected)) begin
      report_error($sformatf("%s: %0d diversions, expected %0d", name, count - divert_seen, expected));
    end
    divert_seen = count;
  endtask

  function automatic bit [3:0] release_stages(bit [191:0] fields);
    mau_prediction prediction;
    prediction = model.predict(make_vector(fields), 0, model.last_id());
    return prediction.releases;
  endfunction

  // Fields with the flow index of fields, whose stage keys miss everywhere.
  function automatic bit [191:0] missing_twin(bit [191:0] fields);
    bit [27:0] mask;
    bit [11:0] target;
    mask = current_mask();
    target = flow_index(256'(fields), mask);
    forever begin
      bit [191:0] other;
      other = fields;
      other[63:0] = {random.next(), random.next()};
      if (flow_index(256'(other), mask) == target && release_stages(other) == 0) begin
        return other;
      end
    end
  endfunction

  task automatic check_releases();
    bit [191:0] missing;
    bit [191:0] single [STAGES];
    bit [191:0] double;
    bit [191:0] double_twin;
    bit [11:0] indices [$];

    do begin
      missing = random_fields();
    end while (release_stages(missing) != 0);
    indices.push_back(flow_index(256'(missing), current_mask()));
    for (int stage = 0; stage < STAGES; stage++) begin
      int found;
      found = -1;
      foreach (table_flows[f]) begin
        if (found < 0 && release_stages(table_flows[f]) == 4'(1 << stage)) begin
          found = f;
        end
      end
      if (found < 0) begin
        report_error($sformatf("no flow releases in stage %0d alone", stage));
        return;
      end
      single[stage] = table_flows[found];
      indices.push_back(flow_index(256'(single[stage]), current_mask()));
    end
    double = table_flows[DOUBLE_RELEASE_FLOW];
    if (release_stages(double) != 4'b0101) begin
      report_error($sformatf("flow %0d releases in stages %b, not in 0 and 2", DOUBLE_RELEASE_FLOW,
                             release_stages(double)));
      return;
    end
    double_twin = missing_twin(double);
    indices.push_back(flow_index(256'(double), current_mask()));
    foreach (indices[i]) begin
      for (int j = 0; j < i; j++) begin
        if (indices[i] == indices[j]) begin
          report_error("flows of the release cases share a flow index");
          return;
        end
      end
    end
    read_divert_count(divert_seen);

    // one release, at both sides of each stage's position
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int lane = 0; lane < 2; lane++) begin
        check_case($sformatf("release in stage %0d, lane %0d, last diverted", stage, lane), lane,
                   '{single[stage], single[stage]}, '{RELEASE_POSITION[stage]}, 1);
        check_case($sformatf("release in stage %0d, lane %0d, first issued", stage, lane), lane,
                   '{single[stage], single[stage]}, '{RELEASE_POSITION[stage] + 1}, 0);
      end
    end
    check_case("no release, last diverted", 0, '{missing, missing}, '{LINE_END}, 1);
    check_case("no release, first issued", 1, '{missing, missing}, '{LINE_END + 1}, 0);
    check_case("no release, third vector behind a ghost", 0, '{missing, missing, missing}, '{5, 5}, 2);

    // Releases in stages 0 and 2 on one path. The first clears the entry, and the second finds it clear
    // and leaves the entry of a newer vector of the index alone.
    check_case("two releases, last diverted", 0, '{double, double}, '{RELEASE_POSITION[0]}, 1);
    check_case("two releases, first issued", 1, '{double, double}, '{RELEASE_POSITION[0] + 1}, 0);
    check_case("two releases, issued between them", 0, '{double, double}, '{RELEASE_POSITION[1]}, 0);
    check_case("two releases, issued after both", 1, '{double, double}, '{LINE_END}, 0);
    check_case("two releases, newer entry kept", 0, '{double, double_twin, double_twin},
               '{RELEASE_POSITION[0] + 1, RELEASE_POSITION[2] - RELEASE_POSITION[0] + 7}, 1);

    // A miss with an invalid pointer releases nothing, even while the action-data read of the vector
    // before it, which released, still stands at the SRAM output.
    for (int stage = 0; stage < STAGES; stage++) begin
      write_config(stage, ADDR_MISS_POINTER, 32'h0000);
    end
    wait_ring_idle();
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int lane = 0; lane < 2; lane++) begin
        check_case($sformatf("invalid miss pointer after a release in stage %0d, lane %0d", stage, lane), lane,
                   '{single[stage], missing, missing}, '{2, RELEASE_POSITION[stage] + 1}, 1);
      end
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      write_config(stage, ADDR_MISS_POINTER, pointer(stage, 200));
    end
    wait_ring_idle();
  endtask

  // CONFLICTS
  // Hot flows (the meter owners and the flow that releases twice among them), same-flow pairs and two
  // flows that share one flow index, among distinct flows whose latency is recorded.
  task automatic test_conflicts();
    bit [31:0] diverted;
    setup_tables();
    check_releases();
    clear_mix();
    hot_flows.push_back(table_flows[8]);
    hot_flows.push_back(table_flows[10]);
    hot_flows.push_back(table_flows[4]);
    hot_flows.push_back(table_flows[DOUBLE_RELEASE_FLOW]);
    pair_flows.push_back(table_flows[1]);
    pair_flows.push_back(table_flows[11]);
    collide_flows.push_back(table_flows[9]);
    collide_flows.push_back(colliding_flow(table_flows[9]));
    foreach (hot_flows[i]) reserve(hot_flows[i]);
    foreach (pair_flows[i]) reserve(pair_flows[i]);
    foreach (collide_flows[i]) reserve(collide_flows[i]);
    push_pairs(500, 15, 8, 10);
    push_pairs(300, 40, 0, 0);
    push_pairs(300, 5, 20, 20);
    wait_drained();
    print_latencies();
    read_counters();
    read_divert_count(diverted);
    $display("DIVERT_COUNT %0d", diverted);
    if (diverted == 0) begin
      report_error("DIVERT_COUNT is zero after conflicting flows");
    end
  endtask

  // Number of action units: profile registers past the last unit read zero.
  task automatic find_action_units();
    mau_request reads[$];
    int units;
    bit gap;
    model.action_units = MAX_UNITS;
    for (int unit = 6; unit < 12; unit++) begin
      write_config(3, ADDR_PROFILE + 48 + unit, 16'hC000 + 16'(unit << 3));
    end
    for (int unit = 6; unit < 13; unit++) begin
      mau_request request;
      request = command(CMD_CFG_READ, 3, ADDR_PROFILE + 48 + unit);
      request.no_check = 1;
      reads.push_back(request);
    end
    wait_ring_idle();
    units = 6;
    gap = 0;
    foreach (reads[i]) begin
      if (reads[i].answer[31:0] == 32'hC000 + 32'((6 + i) << 3) && !gap) begin
        units = 7 + i;
      end else if (reads[i].answer[31:0] == 0) begin
        gap = 1;
      end else begin
        report_error($sformatf("profile register of unit %0d reads %h", 6 + i, reads[i].answer[31:0]));
      end
    end
    model.action_units = units;
    $display("action units per lane: %0d", units);
  endtask

  // TABLES
  task automatic test_tables();
    int indices [$];
    bit [191:0] shared_first;
    bit [191:0] shared_second;
    bit [191:0] shared_third;
    bit [191:0] double_hit;
    bit [191:0] both_lanes;
    vector_t vector;
    bit [127:0] key;
    int bucket;
    int placed;
    setup_tables();
    clear_mix();

    // two flows in an empty bucket of stage 0, and a third that finds the bucket full
    do begin
      bit unknown;
      shared_first = random_fields();
      bucket = flow_bucket(0, shared_first);
      key = model.lookup(mau_ref_model::entry_key(KIND_FLOW, 0, bucket), model.last_id(), unknown);
    end while (key != 0);
    do begin
      shared_second = random_fields();
    end while (flow_bucket(0, shared_second) != bucket);
    do begin
      shared_third = random_fields();
    end while (flow_bucket(0, shared_third) != bucket);
    placed = install_flow(0, shared_first, pointer(0, 4));
    placed += install_flow(0, shared_second, pointer(1, 5));
    placed += install_flow(0, shared_third, pointer(2, 6));
    if (placed != 2) begin
      report_error("flows sharing a bucket were not placed in its two ways");
    end

    // both ways hold the same tag: way 0 wins
    double_hit = random_fields();
    vector = model.stage_input(make_vector(double_hit), 0, 1, model.last_id());
    key = model.stage_key(vector, 1, model.last_id());
    write_flow(1, bucket_hash(key), {flow_way(key_tag(key), pointer(1, 2)), flow_way(key_tag(key), pointer(0, 7))});

    // profile 3 of stage 0 with the other NOP encodings, and units 1 and the last one both writing container 4
    write_config(0, ADDR_PROFILE + 48, instruction(OP_ADD, 5, 4, 5));
    write_config(0, ADDR_PROFILE + 49, instruction(OP_OR, 4, 0, 1));
    write_config(0, ADDR_PROFILE + 50, instruction(OP_ANDI, 5, 5, 0));
    write_config(0, ADDR_PROFILE + 51, 16'hF1C0);
    write_config(0, ADDR_PROFILE + 52, instruction(OP_NOP, 1, 2, 3));
    write_config(0, ADDR_PROFILE + 48 + model.action_units - 1, instruction(OP_MOV, 4, 3, 0));
    wait_ring_idle();

    // one flow over both lanes, whose counters and meters are read at the end
    both_lanes = table_flows[9];
    hot_flows.push_back(both_lanes);
    hot_flows.push_back(shared_first);
    hot_flows.push_back(shared_second);
    hot_flows.push_back(shared_third);
    hot_flows.push_back(double_hit);
    foreach (hot_flows[i]) reserve(hot_flows[i]);
    ingress_idle_percent = 55;
    push_pairs(1400, 30, 0, 0);

    // changes while the traffic runs
    wait_cycles(150);
    read_state(0, 1);
    void'(command(CMD_FC_READ, 0, bucket));
    void'(command(CMD_AD_READ, 0, 3));
    write_action(0, 3, action_entry(32'h3333_0003, 3, STATE_COUNT, 1'b0));
    void'(command(CMD_AD_READ, 0, 3));
    void'(install_flow(0, table_flows[5], pointer(3, 5)));
    void'(install_flow(1, table_flows[1], pointer(2, 6)));
    void'(command(CMD_FC_READ, 1, flow_bucket(1, table_flows[1])));
    read_state(0, 1);
    // profile 3 of stage 2 also changes the length that its COUNT adds up
    write_config(2, ADDR_PROFILE + 48, instruction(OP_SETI, 5, 0, 0));
    write_config(2, ADDR_PROFILE + 49, instruction(OP_XORI, 4, 4, 0));
    write_config(2, ADDR_PROFILE + 50, instruction(OP_ADDI, 7, 7, 0));
    void'(command(CMD_CFG_READ, 2, ADDR_PROFILE + 48));
    void'(command(CMD_CFG_READ, 2, ADDR_PROFILE + 49));
    void'(install_flow(2, table_flows[4], pointer(3, 4)));
    hot_flows.push_back(table_flows[4]);
    read_state(1, 16);
    read_state(2, 100);
    write_state(3, 50, 64'h0000_0001_0000_0002, 64'h0000_0003_0000_0004);
    read_state(3, 50);

    // registers and other targets
    void'(command(CMD_CFG_READ, 15, ADDR_ID[11:0]));
    void'(command(CMD_CFG_READ, 15, ADDR_FLOW_KEY_MASK[11:0]));
    void'(command(CMD_CFG_READ, 15, 12'h123));
    void'(command(CMD_CFG_READ, 3, ADDR_KEY_SELECT));
    void'(command(CMD_CFG_READ, 3, ADDR_KEY_SELECT + 3));
    void'(command(CMD_CFG_READ, 1, ADDR_MISS_POINTER));
    void'(command(CMD_CFG_READ, 0, 12'h020));
    void'(command(CMD_CFG_WRITE, 5, 12'h010, 128'h1234));
    void'(command(CMD_CFG_READ, 5, 12'h010));
    void'(command(CMD_FC_WRITE, 15, 12'h010, {4{32'hFFFF_FFFF}}));
    void'(command(CMD_FC_READ, 15, 12'h010));
    void'(command(CMD_AD_READ, 9, 12'h010));
    void'(command(CMD_ST_READ, 15, 12'h010));
    wait_ring_idle();
    if (ingress_queue[0].size() == 0 && ingress_queue[1].size() == 0) begin
      report_error("traffic ended before the table changes did");
    end
    wait_drained();
    ingress_idle_percent = 0;

    // Counters and meters take random values while no traffic runs, so that their high words and the
    // carries between the words show in the reads at the end.
    counter_indices(indices);
    for (int stage = 0; stage < STAGES; stage++) begin
      foreach (indices[i]) begin
        write_state(stage, indices[i], {random.next(), random.next()}, {random.next(), random.next()});
      end
    end

    // miss pointer and key selection change while no traffic runs, because a configuration write
    // reaches vectors a few cycles ahead of its token
    write_config(3, ADDR_MISS_POINTER, pointer(1, 12));
    write_config(3, ADDR_KEY_SELECT, 32'h1312_1110);
    write_config(3, ADDR_KEY_SELECT + 1, 32'h0706_051C);
    write_config(2, ADDR_MISS_POINTER, 32'h0000_0005);
    void'(command(CMD_CFG_READ, 3, ADDR_KEY_SELECT));
    void'(command(CMD_CFG_READ, 3, ADDR_KEY_SELECT + 1));
    void'(command(CMD_CFG_READ, 3, ADDR_MISS_POINTER));
    wait_ring_idle();
    push_pairs(250, 20, 0, 0, 50);
    wait_drained();
    read_counters();
    read_state(3, 50);
    read_state(3, 20);
    wait_ring_idle();
    check_actions_alone();
    check_key_crossbar();
  endtask

  // ACTIONS ALONE
  // Every miss pointer is cleared and each flow of this part hits in one stage only, so a unit's result
  // reaches the egress unless a higher unit of its profile writes the same container. In the first three
  // rounds each unit of a profile writes a container of its own, so that over them every unit of a stage
  // executes each opcode and writes each container but the sequence number's. In the last two every unit
  // of a profile writes one container, which only the highest unit may change.
  localparam int ALONE_ENTRY = 32;
  localparam int OWN_ROUNDS = 3;
  localparam int SHARED_ROUNDS = 2;
  localparam int ALONE_PAIRS = 128;

  bit [191:0] alone_flows[$];

  function automatic void write_alone_profiles(int stage, int round);
    int containers [7] = '{0, 1, 2, 3, 4, 5, 7};
    for (int profile = 0; profile < PROFILES; profile++) begin
      int step;
      step = profile + 4 * (round % OWN_ROUNDS);
      for (int unit = 0; unit < model.action_units; unit++) begin
        bit [3:0] op;
        int destination;
        op = 4'(1 + (5 * unit + 7 * stage + 3 * step) % 11);
        destination = containers[(round < OWN_ROUNDS ? unit + stage + step : stage + step) % 7];
        write_config(stage, ADDR_PROFILE + 16 * profile + unit,
                     instruction(op, destination, (3 * unit + step) % 8, (unit + 2 * step + stage + 1) % 8));
      end
    end
  endfunction

  // Vectors of the flows that hit alone, each under a flow index of its own.
  function automatic void push_alone(int pairs);
    for (int p = 0; p < pairs; p++) begin
      for (int lane = 0; lane < 2; lane++) begin
        bit [191:0] fields;
        fields = distinct_flow(recent_indices, alone_flows[random.below(alone_flows.size())]);
        recent_indices.push_back(flow_index(256'(fields), current_mask()));
        if (recent_indices.size() > 100) begin
          void'(recent_indices.pop_front());
        end
        push_vector(lane, fields, GROUP_OTHER);
      end
    end
  endfunction

  // Every configuration register of every stage, and the first profile address past the last unit.
  task automatic read_configuration();
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int i = 0; i < 4; i++) begin
        void'(command(CMD_CFG_READ, stage, ADDR_KEY_SELECT + 12'(i)));
      end
      void'(command(CMD_CFG_READ, stage, ADDR_MISS_POINTER));
      for (int profile = 0; profile < PROFILES; profile++) begin
        for (int unit = 0; unit <= model.action_units; unit++) begin
          void'(command(CMD_CFG_READ, stage, ADDR_PROFILE + 12'(16 * profile + unit)));
        end
      end
      wait_ring_idle();
    end
  endtask

  task automatic check_actions_alone();
    bit [15:0] miss_pointers [2];
    write_config(3, ADDR_KEY_SELECT, 32'h0302_0100);
    write_config(3, ADDR_KEY_SELECT + 1, 32'h0706_0504);
    for (int stage = 0; stage < STAGES; stage++) begin
      write_config(stage, ADDR_MISS_POINTER, 32'h0000);
    end

    // two flows for each profile of each stage, with an action-data entry each
    alone_flows.delete();
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int profile = 0; profile < PROFILES; profile++) begin
        for (int copy = 0; copy < 2; copy++) begin
          bit [191:0] fields;
          int entry;
          entry = ALONE_ENTRY + 8 * stage + 2 * profile + copy;
          write_action(stage, entry, action_entry(random.next(), 0, STATE_NONE, 1'b0));
          do begin
            fields = random_fields();
          end while (!install_flow(stage, fields, pointer(profile, entry)));
          alone_flows.push_back(fields);
        end
      end
    end
    wait_ring_idle();

    for (int round = 0; round < OWN_ROUNDS + SHARED_ROUNDS; round++) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        write_alone_profiles(stage, round);
      end
      wait_ring_idle();
      if (round == 0) begin
        read_configuration();
      end
      push_alone(ALONE_PAIRS);
      wait_drained();
    end

    // Then one stage at a time misses with a valid pointer, to entry 0x55 in profile 1 and to entry 0xAA
    // in profile 2, so every stored pointer bit is used at both values. An index bit taken wrong reads
    // an entry without the immediate and the ADD.
    miss_pointers = '{pointer(1, 8'h55), pointer(2, 8'hAA)};
    for (int stage = 0; stage < STAGES; stage++) begin
      write_action(stage, 8'h55, action_entry(random.next(), 22, STATE_ADD, 1'b0));
      write_action(stage, 8'hAA, action_entry(random.next(), 23, STATE_ADD, 1'b0));
    end
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        write_config(stage, ADDR_MISS_POINTER, miss_pointers[pattern]);
        wait_ring_idle();
        push_pairs(24, 0, 0, 0, 0);
        wait_drained();
        write_config(stage, ADDR_MISS_POINTER, 32'h0000);
      end
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      read_state(stage, 22);
      read_state(stage, 23);
    end
    wait_ring_idle();
  endtask

  // KEY CROSSBAR
  // In round r, key byte m of every stage takes vector byte (r + m) mod 28, counting past the sequence
  // number's bytes 24 to 27, so over 28 rounds each key byte takes each other byte. The vectors of this
  // part hold 0x55 in every selected byte, or 0xAA, so two flow-cache entries per stage serve every round
  // and each selected bit is seen at both values. Profile 3 writes nothing, so every stage sees the same
  // key, and each stage counts its hits of the two keys at state indices 24 and 25.
  localparam int CROSSBAR_ROUNDS = 28;
  localparam int CROSSBAR_ENTRY = 64;

  function automatic int crossbar_byte(int round, int key_byte);
    int slot;
    slot = (round + key_byte) % CROSSBAR_ROUNDS;
    return slot < 24 ? slot : slot + 4;
  endfunction

  task automatic check_key_crossbar();
    bit [7:0] patterns [2] = '{8'h55, 8'hAA};
    bit [63:0] ways [2];
    int buckets [2];
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int unit = 0; unit < model.action_units; unit++) begin
        write_config(stage, ADDR_PROFILE + 48 + unit, 32'h0000);
      end
      for (int key = 0; key < 2; key++) begin
        bit [127:0] pattern_key;
        pattern_key = {16{patterns[key]}};
        write_action(stage, CROSSBAR_ENTRY + key, action_entry(random.next(), 24 + key, STATE_ADD, 1'b0));
        buckets[key] = bucket_hash(pattern_key);
        ways[key] = flow_way(key_tag(pattern_key), pointer(3, CROSSBAR_ENTRY + key));
      end
      if (buckets[0] == buckets[1]) begin
        write_flow(stage, buckets[0], {ways[1], ways[0]});
      end else begin
        write_flow(stage, buckets[0], {64'h0, ways[0]});
        write_flow(stage, buckets[1], {64'h0, ways[1]});
      end
    end
    for (int round = 0; round < CROSSBAR_ROUNDS; round++) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int word = 0; word < 4; word++) begin
          bit [31:0] value;
          for (int j = 0; j < 4; j++) begin
            value[8*j +: 8] = 8'(crossbar_byte(round, 4 * word + j));
          end
          write_config(stage, ADDR_KEY_SELECT + 12'(word), value);
        end
      end
      wait_ring_idle();
      for (int pair = 0; pair < 4; pair++) begin
        for (int lane = 0; lane < 2; lane++) begin
          vector_t vector;
          vector = make_vector(random_fields());
          for (int m = 0; m < 16; m++) begin
            vector[8 * crossbar_byte(round, m) +: 8] = patterns[(pair + lane) % 2];
          end
          push_data(lane, vector, GROUP_OTHER);
        end
      end
      wait_drained();
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      read_state(stage, 24);
      read_state(stage, 25);
    end
    wait_ring_idle();
  endtask

  // BACK-PRESSURE
  // Random egr_ready, full stops of both lanes at every offset, and one lane held while the other runs.
  task automatic test_backpressure();
    setup_tables();
    clear_mix();
    hot_flows.push_back(table_flows[8]);
    hot_flows.push_back(table_flows[2]);
    pair_flows.push_back(table_flows[10]);
    foreach (hot_flows[i]) reserve(hot_flows[i]);
    foreach (pair_flows[i]) reserve(pair_flows[i]);
    push_pairs(2200, 20, 15, 0);

    egress_ready_percent = '{70, 70};
    wait_cycles(300);
    egress_ready_percent = '{100, 100};
    for (int stop = 0; stop < 12; stop++) begin
      wait_cycles(20 + stop);
      read_state(1, 16 + stop % 4);
      egress_hold = '{1'b1, 1'b1};
      wait_cycles(30 + 9 * stop);
      egress_hold = '{1'b0, 1'b0};
    end
    wait_cycles(40);
    egress_hold = '{1'b0, 1'b1};
    wait_cycles(250);
    egress_hold = '{1'b1, 1'b0};
    wait_cycles(250);
    egress_hold = '{1'b0, 1'b0};
    egress_ready_percent = '{50, 90};
    wait_cycles(400);
    egress_ready_percent = '{100, 100};
    wait_drained(40000);
    wait_ring_idle();
    read_counters();
  endtask

  // CORE RESET
  // A flow whose stage 3 key, with every table cleared, falls in one of the top buckets.
  function automatic bit [191:0] high_bucket_flow(output int bucket);
    forever begin
      bit [191:0] fields;
      fields = random_fields();
      bucket = bucket_hash(fields[127:0]);
      if (bucket >= 8'hF8) begin
        return fields;
      end
    end
  endfunction

  task automatic test_core_reset();
    mau_request sweep_write;
    bit [191:0] survivor;
    int bucket;
    int refused_reads;
    setup_tables();
    clear_mix();
    hot_flows.push_back(table_flows[8]);
    foreach (hot_flows[i]) reserve(hot_flows[i]);

    // reset in mid-traffic, with a passing frame going by
    ingress_idle_percent = 10;
    push_pairs(400, 20, 0, 0);
    wait_cycles(250);
    agent.send_passing(4'h3, CMD_AD_WRITE);
    pulse_core_reset(12);

    // writes that wait through the sweep, one of them to a high bucket
    survivor = high_bucket_flow(bucket);
    #(15ns);
    sweep_write = command(CMD_FC_WRITE, 3, bucket, {64'h0, flow_way(key_tag(survivor[127:0]), pointer(1, 254))});
    write_action(3, 254, action_entry(32'hC0DE_0000 + 32'(bucket), 30, STATE_ADD, 1'b1));
    write_config(3, ADDR_PROFILE + 16, instruction(OP_SETI, 5, 0, 0));
    wait_ring_idle();
    $display("write to bucket %02h sent %0d cycles after the core reset, answered %0d cycles after it",
             bucket, sweep_write.time_send - core_reset_end, sweep_write.time_answer - core_reset_end);
    if (sweep_write.time_send - core_reset_end > SWEEP_CYCLES - 40) begin
      report_error("the table write did not reach the core during the sweep");
    end
    void'(command(CMD_FC_READ, 3, bucket));
    void'(command(CMD_AD_READ, 3, 254));
    wait_drained();
    hot_flows.push_back(survivor);
    push_pairs(100, 40, 0, 0, 0);
    wait_drained();
    read_state(3, 30);
    wait_ring_idle();

    // entries and counters written before the reset read zero, from the first addresses of the sweep on
    for (int stage = 0; stage < STAGES; stage++) begin
      int entries [4] = '{0, 7, DOUBLE_RELEASE_FLOW, 200};
      foreach (entries[i]) begin
        void'(command(CMD_AD_READ, stage, entries[i]));
      end
      read_state(stage, 0);
      read_state(stage, 21);
      read_state(stage, 100);
    end
    wait_ring_idle();

    // resets at every delay after a read: it is answered from before the reset, from after it, or refused
    refused_reads = 0;
    for (int step = 0; step < 12; step++) begin
      mau_request request;
      wait_drained();
      write_config(1, ADDR_MISS_POINTER, pointer(2, 64 + step));
      wait_ring_idle();
      push_pairs(60, 10, 0, 0);
      request = command(CMD_CFG_READ, 1, ADDR_MISS_POINTER);
      while (request.time_send == 0 || transmit_busy) begin
        @(posedge core_clk);
      end
      wait_cycles(4 + 9 * step);
      pulse_core_reset(4 + step % 3);
      wait_ring_idle();
      if (request.refusals > 0) begin
        refused_reads++;
      end
      wait_sweep_over();
    end
    $display("reads refused by a core reset: %0d of 12", refused_reads);
    if (refused_reads == 0) begin
      report_error("no read was caught inside the core by a reset");
    end

    // a write crossing into the core when the reset comes
    for (int step = 0; step < 4; step++) begin
      wait_drained();
      write_config(0, ADDR_MISS_POINTER, pointer(1, 90 + step));
      wait_cycles(20 + 15 * step);
      pulse_core_reset(5);
      wait_ring_idle();
      wait_sweep_over();
    end

    core_reset_in_test_mode();

    // tables again, traffic, counters
    setup_tables();
    clear_mix();
    ingress_idle_percent = 0;
    push_pairs(300, 10, 5, 0);
    wait_drained();
    read_counters();
  endtask

  // RESETS IN TEST MODE
  // The reset synchronizers pass their ports straight through, so a domain's outputs drop one edge after its
  // port falls, and the domain runs as soon as the port rises.
  task automatic core_reset_in_test_mode();
    wait_drained();
    wait_ring_idle();
    test_mode = 1'b1;
    push_pairs(60, 10, 0, 0);
    wait_cycles(40);
    pulse_core_reset(5);
    wait_sweep_over();
    void'(command(CMD_CFG_READ, 15, ADDR_ID[11:0]));
    push_pairs(40, 10, 0, 0);
    wait_drained();
    wait_ring_idle();
    test_mode = 1'b0;
  endtask

  task automatic ring_reset_in_test_mode();
    wait_transmit_idle();
    wait_ring_idle();
    test_mode = 1'b1;
    void'(command(CMD_CFG_READ, 0, ADDR_MISS_POINTER));
    wait_ring_idle(2000);

    // a reset that cuts a passing frame on ring_out
    agent.send_passing(4'h4, CMD_FC_WRITE);
    while (ring_out_valid !== 1'b1) begin
      @(posedge ring_clk);
    end
    repeat (2) @(posedge ring_clk);
    pulse_ring_reset(2);
    wait_ring_reset_over();
    wait_ring_idle(2000);

    first_access_after_ring_reset(1, ADDR_KEY_SELECT);
    wait_ring_idle(2000);
    test_mode = 1'b0;
  endtask

  // RING RESET
  // Tail words that form a complete request for this node, which a misframing node would run.
  function automatic void send_trap_frame();
    mau_frame frame;
    bit [15:0] trap [4] = '{16'h01E5, 16'h0010, 16'h0000, 16'h90C9};
    frame = new;
    frame.passing = 1;
    frame.words.push_back({4'h2, CMD_FC_WRITE, 8'hF5});
    frame.words.push_back(16'h0010);
    for (int i = 0; i < 8; i++) begin
      frame.words.push_back(trap[i % 4]);
    end
    frame.forwarded = frame.words;
    frame.forwarded[0][15:12] = 4'h1;
    agent.transmit.push_back(frame);
  endfunction

  // Wait until the given word of the next frame has been driven.
  task automatic wait_transmit_word(longint start, int word);
    while (transmit_words < start + word + 1) begin
      @(posedge ring_clk);
    end
  endtask

  // The mirror flops change by nonblocking assignment, so after the edge they still show the state
  // that the node had in the cycle before it.
  task automatic wait_ring_reset_over();
    do begin
      @(posedge ring_clk);
    end while (!(ring_rst_n && ring_sync[1] && ring_sync[2]));
  endtask

  task automatic wait_transmit_idle();
    while (transmit_busy || agent.transmit.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  // A read whose header reaches the node in the first ring cycle after a reset, the last cycle of the
  // reset being idle.
  task automatic first_access_after_ring_reset(int target, int address);
    wait_transmit_idle();
    ring_hold = 1'b1;
    ring_hold_until_reset_end = 1'b1;
    void'(command(CMD_CFG_READ, target, address));
    pulse_ring_reset(3);
    wait_ring_reset_over();
    ring_hold = 1'b0;
    ring_hold_until_reset_end = 1'b0;
  endtask

  task automatic test_ring_reset();
    setup_tables();
    clear_mix();
    ingress_idle_percent = 30;
    push_pairs(1500, 10, 5, 0);

    // reset at each word of a passing frame whose tail looks like a request, while the host goes on
    // sending the tail after the reset
    for (int word = 0; word < 10; word++) begin
      longint start;
      wait_transmit_idle();
      start = transmit_words;
      send_trap_frame();
      wait_transmit_word(start, word);
      pulse_ring_reset(1 + word % 3);
      wait_transmit_idle();
      wait_ring_reset_over();
      void'(command(CMD_CFG_READ, 1, ADDR_KEY_SELECT));
      wait_ring_idle();
    end
    first_access_after_ring_reset(0, ADDR_MISS_POINTER);
    wait_ring_idle();

    // reset while a read is inside the core: its answer is dropped, and the next read gets its own
    for (int step = 0; step < 8; step++) begin
      mau_request request;
      request = command(CMD_CFG_READ, 2, ADDR_MISS_POINTER);
      wait_transmit_idle();
      repeat (1 + 2 * step) @(posedge ring_clk);
      pulse_ring_reset(2);
      wait_ring_reset_over();
      void'(command(CMD_CFG_READ, 0, ADDR_KEY_SELECT + 1));
      void'(command(CMD_CFG_READ, 3, ADDR_PROFILE + 1));
      wait_ring_idle();
    end

    // reset while a write crosses into the core, then the write again
    for (int step = 0; step < 4; step++) begin
      write_config(2, ADDR_PROFILE + 50, instruction(OP_XORI, 5, step, 0));
      wait_transmit_idle();
      repeat (2 + 3 * step) @(posedge ring_clk);
      pulse_ring_reset(2);
      wait_ring_reset_over();
      write_config(2, ADDR_PROFILE + 50, instruction(OP_XORI, 5, step, 0));
      void'(command(CMD_CFG_READ, 2, ADDR_PROFILE + 50));
      wait_ring_idle();
    end

    // reset while an answer goes out and while passing frames wait in the node
    void'(command(CMD_FC_READ, 0, 8'h10));
    agent.send_passing(4'h1, CMD_ST_WRITE);
    agent.send_passing(4'h9, CMD_CFG_READ);
    while (ring_out_valid !== 1'b1) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
    pulse_ring_reset(3);
    wait_ring_reset_over();
    agent.send_passing(4'h2, CMD_CFG_WRITE);
    void'(command(CMD_CFG_READ, 3, ADDR_MISS_POINTER));
    wait_ring_idle();
    ring_reset_in_test_mode();
    wait_drained();
    read_counters();
  endtask

  // RING FRAMES
  task automatic test_ring_frames();
    mau_request refused_in_reset [3];
    setup_tables();
    clear_mix();

    // back-to-back requests and passing frames, so that the frame FIFO fills and refuses
    agent.retry_delay = 60;
    agent.window = 64;
    for (int i = 0; i < 6; i++) begin
      void'(command(CMD_CFG_READ, i % 4, ADDR_MISS_POINTER));
      agent.send_passing(4'(1 + i), CMD_CFG_WRITE);
      void'(command(CMD_AD_READ, i % 4, 8 + i % 4));
      void'(command(CMD_FC_READ, i % 4, 16 * i));
      agent.send_passing(4'hF, CMD_FC_READ);
      read_state(i % 4, 100);
      void'(command(CMD_CFG_WRITE, 2, ADDR_PROFILE + 51, 128'(instruction(OP_ADDI, 5, i % 6, 0))));
    end
    agent.send_passing(4'hE, CMD_ST_WRITE);
    wait_ring_idle();
    if (agent.refusals == 0) begin
      report_error("back-to-back frames met no refusal");
    end

    // passing frames of more than 11 words
    agent.send_passing(4'h3, CMD_FC_WRITE, 1);
    agent.send_passing(4'hF, CMD_ST_WRITE, 4);
    wait_ring_idle();

    // a read followed at once by passing frames: the answer waits for the gap
    for (int i = 0; i < 4; i++) begin
      void'(command(CMD_FC_READ, 1, 8'h20 + 8'(i)));
      agent.send_passing(4'h5, CMD_FC_WRITE);
      agent.send_passing(4'h1, CMD_AD_WRITE);
      agent.send_passing(4'hF, CMD_CFG_READ);
    end
    wait_ring_idle();

    // requests during a long freeze
    push_pairs(600, 10, 5, 0);
    wait_cycles(100);
    egress_hold = '{1'b1, 1'b1};
    wait_cycles(20);
    for (int i = 0; i < 8; i++) begin
      void'(command(CMD_AD_READ, 2, i));
      agent.send_passing(4'h2, CMD_CFG_READ);
    end
    wait_cycles(500);
    egress_hold = '{1'b0, 1'b0};
    wait_ring_idle();
    wait_drained();

    // requests during a core reset are refused
    fork
      pulse_core_reset(200);
    join_none
    wait_cycles(50);
    for (int i = 0; i < 3; i++) begin
      refused_in_reset[i] = command(CMD_CFG_READ, 0, ADDR_KEY_SELECT);
      refused_in_reset[i].must_refuse = 1;
      refused_in_reset[i].must_refuse_until = now + 150;
      agent.send_passing(4'h4, CMD_CFG_READ);
    end
    wait_cycles(200);
    wait_ring_idle();
    foreach (refused_in_reset[i]) begin
      if (!refused_in_reset[i].must_refuse || refused_in_reset[i].answer_command != RSP_REFUSED) begin
        report_error("a request sent inside the core reset was not refused, or was sent too late");
      end
    end
    wait_sweep_over();

    // short, long and unknown frames are dropped without an answer
    write_config(0, ADDR_MISS_POINTER, pointer(0, 200));
    wait_ring_idle();
    agent.send_malformed('{16'h03E1, 16'h0033, 16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555});
    agent.send_malformed('{16'h01E2, 16'h0010, 16'h0000, 16'h90C9, 16'h0000});
    agent.send_malformed('{16'h02E3, 16'h0010, 16'h0000});
    agent.send_malformed('{16'h00E4, 16'h0010});
    agent.send_malformed('{16'h0EE5, 16'h0010});
    agent.send_malformed('{16'h0FE6, 16'h0010, 16'h0000, 16'h0000});
    agent.send_malformed('{16'h02E7});
    void'(command(CMD_FC_READ, 0, 8'h33));
    void'(command(CMD_CFG_READ, 0, ADDR_MISS_POINTER));

    // other targets and table commands to the top
    void'(command(CMD_CFG_WRITE, 7, 12'h001, 128'h55));
    void'(command(CMD_CFG_READ, 9, 12'h001));
    void'(command(CMD_ST_READ, 15, 12'h001));
    void'(command(CMD_FC_WRITE, 15, 12'h001, {4{32'hA5A5_A5A5}}));
    void'(command(CMD_AD_WRITE, 14, 12'h001, 128'h77));
    void'(command(CMD_ST_WRITE, 4, 12'h001, 128'h77));
    wait_ring_idle();
    wait_drained();
  endtask

  // TOKENS AND REPLAYS
  // Same-flow pairs cycling over a few flows keep replays due on both lanes while requests stream in.
  task automatic test_token_replay();
    bit [191:0] cycling[$];
    longint longest;
    mau_request requests[$];
    setup_tables();
    clear_mix();
    for (int i = 0; i < 24; i++) begin
      cycling.push_back(other_flow(50));
    end
    for (int round = 0; round < 40; round++) begin
      foreach (cycling[i]) begin
        push_vector(0, cycling[i], GROUP_PAIR);
        push_vector(1, cycling[(i + round) % cycling.size()], GROUP_PAIR);
      end
    end
    wait_cycles(60);
    for (int i = 0; i < 24; i++) begin
      requests.push_back(command(CMD_AD_READ, i % 4, i % 13));
      requests.push_back(command(CMD_CFG_WRITE, 2, ADDR_PROFILE + 52, 128'(instruction(OP_NOP, i % 6, 1, i % 8))));
      read_state(i % 4, i % 8);
    end
    wait_ring_idle();
    longest = 0;
    foreach (requests[i]) begin
      if (requests[i].time_answer - requests[i].time_send > longest) begin
        longest = requests[i].time_answer - requests[i].time_send;
      end
    end
    $display("longest request under replays: %0d cycles", longest);
    if (longest > 1000) begin
      report_error($sformatf("a request took %0d cycles under replays", longest));
    end
    wait_drained();
    check_token_starving();
    print_latencies();
    read_counters();
  endtask

  // TOKENS UNDER REPLAYS
  // A stream that diverts one vector in every cycle keeps a replay due in every cycle once it has run D
  // cycles, so a token can go only after it has starved. For the first D cycles lane 0 takes a fresh flow
  // and lane 1 the flow issued the cycle before, which it diverts. From then on one vector a cycle, on the
  // lane that no replay blocks, takes the flow whose replay issued the cycle before and is diverted again.
  // The schedule holds only while nothing waits. A read sent into the stream must be answered within
  // STARVING_LIMIT cycles of its frame's start: 2D cycles of waiting, and the ring, the crossings and the
  // pipeline.
  localparam int STARVING_LIMIT = 2 * LINE_END + 160;
  localparam int STREAM_CYCLES = 1000;

  bit stream_running = 1'b0;

  task automatic drive_replay_stream();
    bit [191:0] fresh [$];
    bit [191:0] diverted [$];
    stream_running = 1'b1;
    for (int i = 0; i <= LINE_END; i++) begin
      fresh.push_back(other_flow(0));
    end
    @(negedge core_clk);
    push_vector(0, fresh[0], GROUP_HOT);
    for (int t = 0; t < STREAM_CYCLES; t++) begin
      @(negedge core_clk);
      if (t < LINE_END) begin
        push_vector(0, fresh[t + 1], GROUP_HOT);
        push_vector(1, fresh[t], GROUP_HOT);
        diverted.push_back(fresh[t]);
      end else if (t == LINE_END) begin
        push_vector(0, fresh[LINE_END], GROUP_HOT);
        diverted.push_back(fresh[LINE_END]);
      end else begin
        push_vector((t / LINE_END) % 2 == 1 ? 0 : 1, diverted[t - LINE_END - 1], GROUP_HOT);
        diverted.push_back(diverted[t - LINE_END - 1]);
      end
    end
    stream_running = 1'b0;
  endtask

  task automatic check_token_starving();
    int window;
    longint longest;
    window = agent.window;
    agent.window = 1;
    fork
      drive_replay_stream();
    join_none
    wait_cycles(4 * LINE_END);
    longest = 0;
    for (int i = 0; i < 3; i++) begin
      mau_request request;
      request = command(CMD_AD_READ, i % 4, i);
      wait_ring_idle();
      if (request.time_answer - request.time_send > longest) begin
        longest = request.time_answer - request.time_send;
      end
    end
    $display("longest read under a replay in every cycle: %0d cycles", longest);
    if (longest > STARVING_LIMIT) begin
      report_error($sformatf("a read took %0d cycles under a replay in every cycle, more than %0d", longest,
                             STARVING_LIMIT));
    end
    if (!stream_running) begin
      report_error("the replay stream ended before the reads did");
    end
    wait (!stream_running);
    agent.window = window;
    wait_drained();
  endtask

  // FLOW-KEY MASK
  // Families of flows that differ only in byte 20 are separate flows under the first mask and one flow
  // under the second. The masks change while diverted vectors wait to return.
  task automatic test_mask_change();
    bit [27:0] wide_mask;
    bit [27:0] narrow_mask;
    wide_mask = 28'h0FF_FFFF;
    narrow_mask = 28'h0EF_FFFF;
    setup_tables();
    clear_mix();
    for (int family = 0; family < 3; family++) begin
      for (int member = 0; member < 4; member++) begin
        bit [191:0] fields;
        fields = table_flows[family * 2];
        fields[167:160] = 8'(member + 1);
        hot_flows.push_back(fields);
      end
    end
    foreach (hot_flows[i]) reserve(hot_flows[i]);
    reserve(table_flows[0]);
    push_pairs(1200, 60, 0, 0);
    for (int change = 0; change < 4; change++) begin
      wait_cycles(150);
      write_config(15, ADDR_FLOW_KEY_MASK[11:0], change % 2 == 0 ? narrow_mask : wide_mask);
      void'(command(CMD_CFG_READ, 15, ADDR_FLOW_KEY_MASK[11:0]));
      wait_ring_idle();
    end
    if (ingress_queue[0].size() == 0 && ingress_queue[1].size() == 0) begin
      report_error("traffic ended before the mask changes did");
    end
    wait_drained();
    check_drain_edge(wide_mask, narrow_mask);
    read_counters();
  endtask

  // Fields whose flow index under mask is index.
  function automatic bit [191:0] fields_with_index(bit [27:0] mask, bit [11:0] index);
    forever begin
      bit [191:0] fields;
      fields = random_fields();
      if (flow_index(256'(fields), mask) == index) begin
        return fields;
      end
    end
  endfunction

  // A lone lane 1 vector taken as a mask write starts its drain holds the change back until it has left
  // the scoreboard. The vector after it has the first one's old flow index under the new mask, so it would
  // be diverted if the mask changed while the first still stood in the line. The first vector is sent at
  // every offset from the write's frame, so that one of them reaches the pair register as the drain looks.
  task automatic check_drain_edge(bit [27:0] first_mask, bit [27:0] second_mask);
    bit [31:0] first_count;
    bit [31:0] last_count;
    read_divert_count(first_count);
    for (int offset = 0; offset < 40; offset++) begin
      bit [27:0] old_mask;
      bit [27:0] new_mask;
      bit [191:0] first;
      bit [191:0] second;
      longint count;
      mau_request request;
      old_mask = offset % 2 == 0 ? first_mask : second_mask;
      new_mask = offset % 2 == 0 ? second_mask : first_mask;
      do begin
        first = random_fields();
      end while (flow_index(256'(first), old_mask) == flow_index(256'(first), new_mask));
      second = fields_with_index(new_mask, flow_index(256'(first), old_mask));
      wait_cycles(LINE_END + 6);
      request = command(CMD_CFG_WRITE, 15, ADDR_FLOW_KEY_MASK[11:0], 128'(new_mask));
      while (request.time_send == 0) begin
        @(negedge core_clk);
      end
      repeat (offset) @(negedge core_clk);
      count = scoreboard.accepted;
      push_vector(1, first, GROUP_OTHER);
      do begin
        @(negedge core_clk);
      end while (scoreboard.accepted == count);
      while (ing_ready !== 2'b00 && !request.answered) begin
        @(negedge core_clk);
      end
      push_vector(1, second, GROUP_OTHER);
      wait_ring_idle();
      wait_drained();
    end
    read_divert_count(last_count);
    if (last_count != first_count) begin
      report_error($sformatf("%0d vectors diverted across mask changes with no older vector of their index",
                             last_count - first_count));
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random = new(seed);
    model = new(8);
    scoreboard = new(model);
    agent = new(model, scoreboard, random);
    foreach (test_name[i]) begin
      profile_offset += test_name[i];
    end
    profile_offset += 4 * seed;
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "tables": test_tables();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_frames": test_ring_frames();
      "token_replay": test_token_replay();
      "mask_change": test_mask_change();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_ring_idle();
    finish_run();
  end

endmodule
