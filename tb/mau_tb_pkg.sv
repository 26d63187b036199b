package mau_tb_pkg;

  import mau_ref_pkg::*;

  // ERROR COUNT
  int error_count = 0;
  string first_error = "";

  function automatic void report_error(string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    $display("ERROR %s", message);
  endfunction

  // Tags of ring frames: requests below TAG_MALFORMED, then deliberately malformed frames, then passing frames.
  localparam int TAG_MALFORMED = 8'hE0;
  localparam int TAG_PASSING = 8'hF0;

  // Field bytes 24 to 27 carry the sequence number, so no action may write container 6.
  localparam int SEQUENCE_CONTAINER = 6;

  function automatic int sequence_of(vector_t data);
    return int'(data[32 * SEQUENCE_CONTAINER +: 32]);
  endfunction

  // RANDOM NUMBERS
  // A generator of its own keeps the stimulus the same in every simulator.
  class mau_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // ONE VECTOR IN FLIGHT
  class mau_vector_record;
    int sequence_number;
    int lane;
    int group;
    longint arrival;
    longint time_in;
    vector_t data;
    int mask_limits[$];
    bit [27:0] masks[$];
    bit [11:0] indices[$];
  endclass

  // A state read whose check waits until every vector that it may have counted has left.
  class mau_state_read;
    int stage;
    int index;
    bit [127:0] data;
    longint time_send;
    longint time_answer;
  endclass

  // SCOREBOARD
  class mau_scoreboard;
    mau_ref_model model;
    mau_vector_record by_sequence[int];
    mau_vector_record outstanding[longint];
    bit delivered_sequence[int];
    bit dropped_sequence[int];
    mau_state_read state_reads[$];
    longint next_arrival;

    // statistics
    longint accepted;
    longint delivered;
    longint dropped;
    longint unchecked;
    longint state_reads_checked;
    longint state_reads_unchecked;
    int max_latency;
    int min_latency = 1 << 30;
    int max_latency_by_group[int];

    function new(mau_ref_model ref_model);
      model = ref_model;
    endfunction

    // INGRESS
    function void accept(int lane, vector_t data, longint now, int group);
      mau_vector_record record;
      int sequence_number;
      sequence_number = sequence_of(data);
      if (by_sequence.exists(sequence_number) || delivered_sequence.exists(sequence_number)) begin
        report_error($sformatf("testbench reused sequence number %0d", sequence_number));
        return;
      end
      record = new;
      record.sequence_number = sequence_number;
      record.lane = lane;
      record.group = group;
      record.arrival = next_arrival++;
      record.time_in = now;
      record.data = data;
      flow_indices(record);
      by_sequence[sequence_number] = record;
      outstanding[record.arrival] = record;
      accepted++;
    endfunction

    // Flow index under each mask that may have been in force when the vector entered.
    function void flow_indices(mau_vector_record record);
      int limits[$];
      model.candidate_limits(record.time_in, record.time_in, limits);
      foreach (limits[i]) begin
        bit unknown;
        bit [27:0] mask;
        mask = model.flow_key_mask(limits[i], unknown);
        record.mask_limits.push_back(limits[i]);
        record.masks.push_back(mask);
        record.indices.push_back(flow_index(record.data, mask));
      end
    endfunction

    // Two vectors must leave in arrival order when they share a flow index under one mask, or when a
    // mask write (which drains the pipeline) lies between them. With several possible masks the order
    // is required only if every consistent choice requires it.
    function bit must_precede(mau_vector_record older, mau_vector_record younger);
      bit possible;
      possible = 0;
      foreach (older.mask_limits[i]) begin
        foreach (younger.mask_limits[j]) begin
          if (older.mask_limits[i] > younger.mask_limits[j]) begin
            continue;
          end
          possible = 1;
          if (older.masks[i] == younger.masks[j] && older.indices[i] != younger.indices[j]) begin
            return 0;
          end
        end
      end
      return possible;
    endfunction

    // EGRESS
    function void deliver(int lane, vector_t data, longint now);
      mau_vector_record record;
      int sequence_number;
      longint key;
      int latency;
      sequence_number = sequence_of(data);
      if (!by_sequence.exists(sequence_number)) begin
        if (dropped_sequence.exists(sequence_number)) begin
          report_error($sformatf("cycle %0d lane %0d: vector %0d entered before a core reset and left after it",
                                 now, lane, sequence_number));
        end else if (delivered_sequence.exists(sequence_number)) begin
          report_error($sformatf("cycle %0d lane %0d: vector %0d left twice", now, lane, sequence_number));
        end else begin
          report_error($sformatf("cycle %0d lane %0d: unknown vector %h", now, lane, data));
        end
        return;
      end
      record = by_sequence[sequence_number];
      if (record.lane != lane) begin
        report_error($sformatf("cycle %0d: vector %0d entered on lane %0d and left on lane %0d",
                               now, sequence_number, record.lane, lane));
      end

      // per-flow order
      if (outstanding.first(key)) begin
        do begin
          if (key >= record.arrival) begin
            break;
          end
          if (must_precede(outstanding[key], record)) begin
            report_error({$sformatf("cycle %0d lane %0d: vector %0d (flow %03h) left before ", now, lane,
                                    sequence_number, record.indices[0]),
                          $sformatf("vector %0d (lane %0d, flow %03h) of the same flow",
                                    outstanding[key].sequence_number, outstanding[key].lane,
                                    outstanding[key].indices[0])});
            break;
          end
        end while (outstanding.next(key));
      end

      check_data(record, data, now);
      latency = int'(now - record.time_in);
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency < min_latency) begin
        min_latency = latency;
      end
      if (!max_latency_by_group.exists(record.group) || latency > max_latency_by_group[record.group]) begin
        max_latency_by_group[record.group] = latency;
      end
      outstanding.delete(record.arrival);
      by_sequence.delete(sequence_number);
      delivered_sequence[sequence_number] = 1;
      delivered++;
      settle();
    endfunction

    function void check_data(mau_vector_record record, vector_t data, longint now);
      int limits[$];
      mau_prediction predictions[$];
      int chosen;
      bit unknown;
      bit ambiguous;
      model.candidate_limits(record.time_in, now, limits);
      chosen = -1;
      unknown = 0;
      ambiguous = 0;
      foreach (limits[i]) begin
        mau_prediction prediction;
        prediction = model.predict(record.data, record.lane, limits[i]);
        predictions.push_back(prediction);
        if (prediction.unknown) begin
          unknown = 1;
        end else if (prediction.data == data) begin
          if (chosen < 0) begin
            chosen = i;
          end else if (!same_updates(predictions[chosen], prediction)) begin
            ambiguous = 1;
          end
        end
      end
      if (chosen < 0 && !unknown) begin
        mau_prediction expected;
        expected = predictions[predictions.size() - 1];
        report_error({$sformatf("cycle %0d lane %0d: vector %0d (in at cycle %0d) differs from the model ",
                                now, record.lane, record.sequence_number, record.time_in),
                      $sformatf("in containers %s\n  in       %h\n  out      %h\n  expected %h",
                                differing_containers(expected.data, data), record.data, data, expected.data)});
        return;
      end
      if (chosen < 0 || unknown || ambiguous) begin
        if (chosen < 0) begin
          unchecked++;
        end
        foreach (predictions[i]) begin
          model.taint_updates(predictions[i]);
        end
        return;
      end
      model.apply_updates(predictions[chosen], record.time_in, now);
    endfunction

    static function bit same_updates(mau_prediction first, mau_prediction second);
      if (first.updates.size() != second.updates.size()) begin
        return 0;
      end
      foreach (first.updates[i]) begin
        if (first.updates[i] != second.updates[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function string differing_containers(vector_t expected, vector_t actual);
      string text;
      text = "";
      for (int c = 0; c < 8; c++) begin
        if (expected[32*c +: 32] != actual[32*c +: 32]) begin
          text = {text, $sformatf("%0d ", c)};
        end
      end
      return text;
    endfunction

    // CORE RESET
    // Every vector still inside is lost, and none of them may leave later.
    function void core_reset(longint now);
      mau_vector_record record;
      longint key;
      if (outstanding.first(key)) begin
        do begin
          record = outstanding[key];
          dropped_sequence[record.sequence_number] = 1;
          by_sequence.delete(record.sequence_number);
          dropped++;
        end while (outstanding.next(key));
      end
      outstanding.delete();
      state_reads_unchecked += state_reads.size();
      state_reads.delete();
      model.core_reset(now);
    endfunction

    // STATE READS
    function void state_read(int stage, int index, bit [127:0] data, longint time_send, longint time_answer);
      mau_state_read read;
      read = new;
      read.stage = stage;
      read.index = index;
      read.data = data;
      read.time_send = time_send;
      read.time_answer = time_answer;
      state_reads.push_back(read);
      settle();
    endfunction

    function void settle();
      longint key;
      while (state_reads.size() > 0) begin
        if (outstanding.first(key) && outstanding[key].time_in < state_reads[0].time_answer) begin
          return;
        end
        check_state_read(state_reads.pop_front());
      end
    endfunction

    function void check_state_read(mau_state_read read);
      for (int lane = 0; lane < LANES; lane++) begin
        bit checked;
        bit [63:0] expected;
        bit [63:0] value;
        value = read.data[64*lane +: 64];
        if (!model.state_matches(read.stage, lane, read.index, read.time_send, read.time_answer, value,
                                 checked, expected)) begin
          report_error({$sformatf("state read of stage %0d index %0d lane %0d (sent %0d, answered %0d): ",
                                  read.stage, read.index, lane, read.time_send, read.time_answer),
                        $sformatf("%h, expected %h%s", value, expected,
                                  model.state_entry(read.stage, lane, read.index).times.size() > 0
                                    ? " or a later value" : "")});
        end
        if (checked) begin
          state_reads_checked++;
        end else begin
          state_reads_unchecked++;
        end
      end
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction
  endclass

  // RING REQUESTS AND FRAMES
  class mau_request;
    int tag;
    bit [3:0] command;
    bit [15:0] address;
    bit [127:0] data;
    int id;
    longint time_send;
    longint send_edge;
    longint time_answer;
    longint deadline;
    bit answered;
    bit lost;
    bit refused_last;
    int refusals;
    bit must_refuse;
    longint must_refuse_until;
    bit no_check;
    bit [3:0] answer_command;
    bit [127:0] answer;
  endclass

  class mau_frame;
    bit [15:0] words[$];
    mau_request request;
    bit is_request;
    bit passing;
    bit [15:0] forwarded[$];
    longint not_before;
    longint time_start;
    longint start_edge;
  endclass

  class mau_ring_agent;
    mau_ref_model model;
    mau_scoreboard scoreboard;
    mau_random random;
    mau_frame transmit[$];
    mau_request open_requests[int];
    mau_frame passing_expected[$];
    mau_frame passing_maybe[$];
    int next_tag;
    int next_passing_tag;
    int retry_delay;
    int window;
    longint answer_timeout;

    // statistics
    int sent;
    int refusals;
    int answers;
    int passed;
    int lost;
    bit [31:0] divert_count;

    function new(mau_ref_model ref_model, mau_scoreboard board, mau_random generator);
      model = ref_model;
      scoreboard = board;
      random = generator;
      retry_delay = 40;
      window = 4;
      answer_timeout = 30000;
    endfunction

    function int allocate_tag();
      for (int attempt = 0; attempt < TAG_MALFORMED; attempt++) begin
        int tag;
        tag = next_tag;
        next_tag = (next_tag + 1) % TAG_MALFORMED;
        if (!open_requests.exists(tag)) begin
          return tag;
        end
      end
      report_error("no free ring tag");
      return 0;
    endfunction

    function mau_frame request_frame(mau_request request);
      mau_frame frame;
      frame = new;
      frame.request = request;
      frame.is_request = 1;
      frame.words.push_back({4'h0, request.command, 8'(request.tag)});
      frame.words.push_back(request.address);
      for (int i = data_words(request.command) - 1; i >= 0; i--) begin
        frame.words.push_back(request.data[16*i +: 16]);
      end
      return frame;
    endfunction

    // A request to this node. Its answer is checked against the model when it arrives.
    function mau_request send(bit [3:0] command, bit [15:0] address, bit [127:0] data);
      mau_request request;
      request = new;
      request.command = command;
      request.address = address;
      request.data = data;
      request.tag = allocate_tag();
      request.id = model.begin_command(command, address, data);
      open_requests[request.tag] = request;
      transmit.push_back(request_frame(request));
      return request;
    endfunction

    // A frame for another node, or for the host, which must come out with its hop count lowered. The
    // node forwards at most the first 11 words of a longer one.
    function void send_passing(bit [3:0] hop, bit [3:0] command, int extra = 0);
      mau_frame frame;
      int length;
      frame = new;
      frame.passing = 1;
      length = frame_words(command) + extra;
      frame.words.push_back({hop, command, 8'(TAG_PASSING + next_passing_tag)});
      next_passing_tag = (next_passing_tag + 1) % 16;
      for (int i = 1; i < length; i++) begin
        frame.words.push_back(16'(random.next()));
      end
      frame.forwarded = frame.words[0:(length > 11 ? 11 : length) - 1];
      if (hop != 4'hF) begin
        frame.forwarded[0][15:12] = hop - 1;
      end
      transmit.push_back(frame);
    endfunction

    // A frame that the node must drop without an answer.
    function void send_malformed(bit [15:0] words[$]);
      mau_frame frame;
      frame = new;
      frame.words = words;
      transmit.push_back(frame);
    endfunction

    // TRANSMIT SIDE
    function void frame_started(mau_frame frame, longint now, longint edge_count);
      frame.time_start = now;
      frame.start_edge = edge_count;
      sent++;
      if (frame.passing) begin
        passing_expected.push_back(frame);
      end
      if (frame.is_request) begin
        frame.request.time_send = now;
        frame.request.send_edge = edge_count;
        frame.request.deadline = now + answer_timeout;
        model.mark_sent(frame.request.id, now);
      end
    endfunction

    // RECEIVE SIDE
    function void frame_received(bit [15:0] words[$], longint now, bit in_reset);
      bit [3:0] hop;
      bit [3:0] command;
      int tag;
      hop = words[0][15:12];
      command = words[0][11:8];
      tag = words[0][7:0];
      if (hop == 4'hF && command >= RSP_DONE && command <= RSP_DATA128 && tag < TAG_PASSING) begin
        if (words.size() != frame_words(command)) begin
          if (!in_reset) begin
            report_error($sformatf("cycle %0d: answer %04h has %0d words", now, words[0], words.size()));
          end
          return;
        end
        answer_received(words, now);
        return;
      end
      passing_received(words, now, in_reset);
    endfunction

    function void passing_received(bit [15:0] words[$], longint now, bit in_reset);
      if (passing_expected.size() > 0 && words == passing_expected[0].forwarded) begin
        void'(passing_expected.pop_front());
        passed++;
        return;
      end
      foreach (passing_maybe[i]) begin
        if (words == passing_maybe[i].forwarded) begin
          passing_maybe.delete(i);
          passed++;
          return;
        end
      end
      if (in_reset) begin
        return;
      end
      report_error($sformatf("cycle %0d: unexpected frame of %0d words on the ring output, header %04h%s", now,
                             words.size(), words[0],
                             passing_expected.size() > 0
                               ? $sformatf(" (next expected header %04h)", passing_expected[0].forwarded[0]) : ""));
    endfunction

    function void answer_received(bit [15:0] words[$], longint now);
      mau_request request;
      bit [127:0] data;
      int tag;
      tag = words[0][7:0];
      if (!open_requests.exists(tag) || open_requests[tag].time_send == 0) begin
        report_error($sformatf("cycle %0d: answer %04h matches no open request", now, words[0]));
        return;
      end
      request = open_requests[tag];
      if (request.must_refuse && request.time_send + 12 > request.must_refuse_until) begin
        request.must_refuse = 0;
      end
      request.answer_command = words[0][11:8];
      request.time_answer = now;
      if (request.answer_command == RSP_REFUSED) begin
        refusals++;
        request.refusals++;
        request.refused_last = 1;
        model.refuse_command(request.id);
        open_requests.delete(tag);
        if (request.must_refuse) begin
          request.answered = 1;
          return;
        end
        retry(request, now);
        return;
      end
      if (request.must_refuse) begin
        report_error($sformatf("cycle %0d: request %04h sent while the core was in reset was not refused",
                               now, words[0]));
      end

      // One command is in the core at a time, so accepted requests are answered in the order sent.
      foreach (open_requests[other]) begin
        if (other != tag && open_requests[other].time_send != 0
            && open_requests[other].time_send < request.time_send) begin
          report_error($sformatf("cycle %0d: answer %04h came before that of request %02h, sent earlier",
                                 now, words[0], other));
          break;
        end
      end
      if (request.answer_command != response_command(request.command)) begin
        report_error($sformatf("cycle %0d: request of command %0h answered with command %0h", now,
                               request.command, request.answer_command));
      end
      data = '0;
      for (int i = 1; i < words.size(); i++) begin
        data = {data[111:0], words[i]};
      end
      request.answer = data;
      request.answered = 1;
      request.refused_last = 0;
      answers++;
      open_requests.delete(tag);
      check_answer(request, now);
      model.complete_command(request.id, now);
      if (request.command == CMD_ST_WRITE && request.address[15:12] < 4) begin
        model.write_state(request.address[15:12], request.address[6:0], request.data);
      end
    endfunction

    function void retry(mau_request request, longint now);
      mau_frame frame;
      request.tag = allocate_tag();
      request.id = model.begin_command(request.command, request.address, request.data);
      request.time_send = 0;
      open_requests[request.tag] = request;
      frame = request_frame(request);
      frame.not_before = now + retry_delay;
      transmit.push_back(frame);
    endfunction

    function void check_answer(mau_request request, longint now);
      int limits[$];
      bit matched;
      bit [127:0] expected;
      if (request.no_check) begin
        return;
      end
      if (request.command == CMD_CFG_READ && request.address == ADDR_DIVERT_COUNT) begin
        divert_count = request.answer[31:0];
        return;
      end
      if (request.command == CMD_ST_READ && request.address[15:12] < 4) begin
        scoreboard.state_read(request.address[15:12], request.address[6:0], request.answer,
                              request.time_send, now);
        return;
      end
      if (!is_read(request.command)) begin
        return;
      end
      model.read_limits(request.id, limits);
      matched = 0;
      foreach (limits[i]) begin
        bit unknown;
        bit [127:0] value;
        value = model.read_value(request.command, request.address, limits[i], unknown);
        if (unknown || value == request.answer) begin
          matched = 1;
        end
        expected = value;
      end
      if (!matched) begin
        report_error($sformatf("cycle %0d: read command %0h of address %04h answered %h, expected %h", now,
                               request.command, request.address, request.answer, expected));
      end
    endfunction

    // RING RESET
    // A request whose header the node sampled up to the last ring edge of the reset (last_edge) gets no
    // answer, and passing frames in the node are lost. A header is sampled one edge after it is driven.
    function void ring_reset_ended(longint last_edge, longint now);
      int tags[$];
      foreach (open_requests[tag]) begin
        if (open_requests[tag].time_send != 0 && open_requests[tag].send_edge + 1 <= last_edge) begin
          tags.push_back(tag);
        end
      end
      foreach (tags[i]) begin
        mau_request request;
        request = open_requests[tags[i]];
        open_requests.delete(tags[i]);
        request.lost = 1;
        lost++;
        model.lose_command(request.id, now);
      end
      foreach (passing_expected[i]) begin
        passing_maybe.push_back(passing_expected[i]);
      end
      passing_expected.delete();
    endfunction

    function void check_deadlines(longint now);
      int tags[$];
      foreach (open_requests[tag]) begin
        if (open_requests[tag].time_send != 0 && now > open_requests[tag].deadline) begin
          tags.push_back(tag);
        end
      end
      foreach (tags[i]) begin
        report_error($sformatf("cycle %0d: request of command %0h to %04h (tag %02h) had no answer", now,
                               open_requests[tags[i]].command, open_requests[tags[i]].address, tags[i]));
        open_requests.delete(tags[i]);
      end
    endfunction

    // Requests sent and not yet answered.
    function int in_flight();
      int count;
      count = 0;
      foreach (open_requests[tag]) begin
        if (open_requests[tag].time_send != 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function int open_count();
      return open_requests.num() + transmit.size();
    endfunction
  endclass

endpackage
