// Register ring node: framing, frame and bypass FIFOs, responses and the ring side of both crossings.
module mau_ring_node (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [15:0]  ring_in,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out,
  output logic         ring_out_valid,
  input  logic         core_reset,               // core domain
  output logic         command_request,
  output logic [3:0]   command_op,
  output logic [15:0]  command_address,
  output logic [127:0] command_data,
  input  logic         command_acknowledge,      // core domain
  input  logic         completion_request,       // core domain
  input  logic         completion_dropped,       // core domain, held with completion_request
  input  logic [127:0] completion_data,          // core domain, held with completion_request
  output logic         completion_acknowledge
);

  localparam logic [3:0] CFG_WRITE = 4'h1;
  localparam logic [3:0] CFG_READ = 4'h2;
  localparam logic [3:0] FC_WRITE = 4'h3;
  localparam logic [3:0] FC_READ = 4'h4;
  localparam logic [3:0] AD_WRITE = 4'h5;
  localparam logic [3:0] AD_READ = 4'h6;
  localparam logic [3:0] ST_WRITE = 4'h7;
  localparam logic [3:0] ST_READ = 4'h8;
  localparam logic [3:0] DONE = 4'h9;
  localparam logic [3:0] REFUSED = 4'hA;
  localparam logic [3:0] DATA32 = 4'hB;
  localparam logic [3:0] DATA64 = 4'hC;
  localparam logic [3:0] DATA128 = 4'hD;
  localparam logic [3:0] HOP_HOST = 4'hF;

  // A passing frame is cut one word past the longest request, so an overlong frame
  // still reaches the next node overlong and is dropped there.
  localparam logic [3:0] PASS_LIMIT = 4'd11;

  localparam int FRAME_SLOTS = 4;
  localparam int BYPASS_WORDS = 16;

  function automatic logic [3:0] request_length(input logic [3:0] command);
    case (command)
      CFG_WRITE: request_length = 4'd4;
      CFG_READ, FC_READ, AD_READ, ST_READ: request_length = 4'd2;
      FC_WRITE, ST_WRITE: request_length = 4'd10;
      AD_WRITE: request_length = 4'd6;
      default: request_length = 4'd0;
    endcase
  endfunction

  // CROSSING SYNCHRONIZERS
  logic core_in_reset;
  logic acknowledge_seen;
  logic completion_seen;

  mau_synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  mau_synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .async_in (command_acknowledge),
    .sync_out (acknowledge_seen)
  );

  mau_synchronizer #(.WIDTH(1)) u_completion_sync (
    .clk      (clk),
    .async_in (completion_request),
    .sync_out (completion_seen)
  );

  // INPUT REGISTER
  // No reset, so the first cycle after a ring reset sees the true ring_in_valid.
  logic [15:0] in_word;
  logic        in_valid;

  always_ff @(posedge clk) begin
    in_word <= ring_in;
    in_valid <= ring_in_valid;
  end

  // FRAMING
  typedef enum logic [2:0] {
    DISCARD,
    IDLE,
    RECEIVE,
    PASS,
    DROP
  } frame_state_t;

  frame_state_t frame_state;
  logic [3:0]   word_count;
  logic [3:0]   frame_length;
  logic [7:0]   frame_tag;
  logic         slot_held;

  logic [3:0] header_hop;
  logic [3:0] header_command;
  logic       header_word;
  logic       own_header;
  logic       passing_header;
  logic       frame_complete;
  logic       frame_accept;
  logic       frame_refuse;
  logic [2:0] frame_count;
  logic       frame_fifo_full;

  assign header_hop = in_word[15:12];
  assign header_command = in_word[11:8];
  assign header_word = frame_state == IDLE && in_valid;
  assign own_header = header_word && header_hop == 4'd0 && request_length(header_command) != 4'd0;
  assign passing_header = header_word && header_hop != 4'd0;

  assign frame_fifo_full = frame_count == 3'(FRAME_SLOTS);
  assign frame_complete = frame_state == RECEIVE && !in_valid && word_count == frame_length;
  assign frame_accept = frame_complete && slot_held && !core_in_reset;
  assign frame_refuse = frame_complete && !(slot_held && !core_in_reset);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= DISCARD;
      word_count <= '0;
      frame_length <= '0;
      frame_tag <= '0;
      slot_held <= 1'b0;
    end else begin
      case (frame_state)
        DISCARD: begin
          if (!in_valid) begin
            frame_state <= IDLE;
          end
        end
        IDLE: begin
          if (in_valid) begin
            word_count <= 4'd1;
            frame_tag <= in_word[7:0];
            frame_length <= request_length(header_command);
            slot_held <= !frame_fifo_full;
            if (header_hop != 4'd0) begin
              frame_state <= PASS;
            end else if (request_length(header_command) != 4'd0) begin
              frame_state <= RECEIVE;
            end else begin
              frame_state <= DROP;
            end
          end
        end
        RECEIVE: begin
          if (!in_valid) begin
            frame_state <= IDLE;
          end else if (word_count == frame_length) begin
            frame_state <= DROP;
          end else begin
            word_count <= word_count + 4'd1;
          end
        end
        PASS: begin
          if (!in_valid) begin
            frame_state <= IDLE;
          end else if (word_count != PASS_LIMIT) begin
            word_count <= word_count + 4'd1;
          end
        end
        default: begin
          if (!in_valid) begin
            frame_state <= IDLE;
          end
        end
      endcase
    end
  end

  // FRAME FIFO
  // A frame is assembled straight into the free slot and counted once it ends at its length.
  logic [1:0]   slot_write_pointer;
  logic [1:0]   slot_read_pointer;
  logic [7:0]   slot_tag [FRAME_SLOTS];
  logic [3:0]   slot_op [FRAME_SLOTS];
  logic [15:0]  slot_address [FRAME_SLOTS];
  logic [127:0] slot_data [FRAME_SLOTS];

  logic slot_header;
  logic slot_address_word;
  logic slot_data_word;
  logic command_send;

  assign slot_header = own_header && !frame_fifo_full;
  assign slot_address_word = frame_state == RECEIVE && in_valid && slot_held && word_count == 4'd1;
  assign slot_data_word = frame_state == RECEIVE && in_valid && slot_held
                          && word_count != 4'd1 && word_count != frame_length;

  for (genvar slot = 0; slot < FRAME_SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic address_clk;
    logic data_clk;

    // Each field has its own gate, so that no slot register needs a hold path.
    mau_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_header && slot_write_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    mau_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (slot_address_word && slot_write_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    mau_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((slot_header || slot_data_word) && slot_write_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [7:0]   tag_q;
    logic [3:0]   op_q;
    logic [15:0]  address_q;
    logic [127:0] data_q;

    always_ff @(posedge slot_clk) begin
      tag_q <= in_word[7:0];
      op_q <= header_command;
    end

    always_ff @(posedge address_clk) begin
      address_q <= in_word;
    end

    always_ff @(posedge data_clk) begin
      if (slot_header) begin
        data_q <= '0;
      end else begin
        data_q <= {data_q[111:0], in_word};
      end
    end

    assign slot_tag[slot] = tag_q;
    assign slot_op[slot] = op_q;
    assign slot_address[slot] = address_q;
    assign slot_data[slot] = data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write_pointer <= '0;
      slot_read_pointer <= '0;
      frame_count <= '0;
    end else begin
      if (frame_accept) begin
        slot_write_pointer <= slot_write_pointer + 2'd1;
      end
      if (command_send) begin
        slot_read_pointer <= slot_read_pointer + 2'd1;
      end
      frame_count <= frame_count + 3'(frame_accept) - 3'(command_send);
    end
  end

  // BYPASS FIFO
  logic [3:0]  bypass_write_pointer;
  logic [3:0]  bypass_read_pointer;
  logic [4:0]  bypass_count;
  logic [15:0] bypass_word [BYPASS_WORDS];
  logic        bypass_first [BYPASS_WORDS];

  logic        bypass_write;
  logic [15:0] bypass_write_word;
  logic        bypass_write_first;
  logic        bypass_pop;

  always_comb begin
    bypass_write = 1'b0;
    bypass_write_first = 1'b0;
    bypass_write_word = in_word;
    if (passing_header) begin
      bypass_write = 1'b1;
      bypass_write_first = 1'b1;
      if (header_hop != HOP_HOST) begin
        bypass_write_word[15:12] = header_hop - 4'd1;
      end
    end else if (frame_state == PASS && in_valid && word_count != PASS_LIMIT) begin
      bypass_write = 1'b1;
    end else if (frame_refuse) begin
      // the refusal takes the refused frame's place in the bypass order
      bypass_write = 1'b1;
      bypass_write_first = 1'b1;
      bypass_write_word = {HOP_HOST, REFUSED, frame_tag};
    end
  end

  for (genvar entry = 0; entry < BYPASS_WORDS; entry++) begin : g_bypass
    logic entry_clk;

    mau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (bypass_write && bypass_write_pointer == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] word_q;
    logic        first_q;

    always_ff @(posedge entry_clk) begin
      word_q <= bypass_write_word;
      first_q <= bypass_write_first;
    end

    assign bypass_word[entry] = word_q;
    assign bypass_first[entry] = first_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_write_pointer <= '0;
      bypass_read_pointer <= '0;
      bypass_count <= '0;
    end else begin
      if (bypass_write) begin
        bypass_write_pointer <= bypass_write_pointer + 4'd1;
      end
      if (bypass_pop) begin
        bypass_read_pointer <= bypass_read_pointer + 4'd1;
      end
      bypass_count <= bypass_count + 5'(bypass_write) - 5'(bypass_pop);
    end
  end

  // COMMAND SENDER
  logic         outstanding;
  logic [3:0]   outstanding_op;
  logic [7:0]   outstanding_tag;
  logic         response_pending;
  logic         command_clk;
  logic [3:0]   command_op_n;        // held inverted
  logic [15:0]  command_address_n;   // held inverted
  logic [127:0] command_data_n;      // held inverted

  assign command_send = !reset && frame_count != 3'd0 && !outstanding && !response_pending
                        && !command_request && !acknowledge_seen;

  mau_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_send),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op_n <= ~slot_op[slot_read_pointer];
    command_address_n <= ~slot_address[slot_read_pointer];
    command_data_n <= ~slot_data[slot_read_pointer];
    outstanding_op <= slot_op[slot_read_pointer];
    outstanding_tag <= slot_tag[slot_read_pointer];
  end

  assign command_op = ~command_op_n;
  assign command_address = ~command_address_n;
  assign command_data = ~command_data_n;

  // A reset raises the request without a command. The core acknowledges it without a copy,
  // so the next command waits until the core has let go of any command taken before.
  always_ff @(posedge clk) begin
    if (reset || command_send) begin
      command_request <= 1'b1;
    end else if (acknowledge_seen) begin
      command_request <= 1'b0;
    end
  end

  // COMPLETION CAPTURE
  logic         completion_capture;
  logic         completion_kept;
  logic [3:0]   response_command;
  logic [3:0]   response_remaining;
  logic [127:0] response_shift;   // even words held inverted
  logic         response_sending;
  logic         response_start;
  logic         response_clk;
  logic         ring_out_valid_q;

  assign completion_capture = completion_seen && !completion_acknowledge;
  assign completion_kept = outstanding && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_acknowledge <= 1'b0;
    end else if (completion_capture) begin
      completion_acknowledge <= 1'b1;
    end else if (!completion_seen) begin
      completion_acknowledge <= 1'b0;
    end
  end

  // A completion that arrives after a reset finds no command outstanding and is discarded.
  always_ff @(posedge clk) begin
    if (reset || completion_capture) begin
      outstanding <= 1'b0;
    end else if (command_send) begin
      outstanding <= 1'b1;
    end
  end

  // RESPONSE FRAME
  // Read data is aligned at capture so that every data word leaves from the top 16 bits.
  mau_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (completion_capture || response_sending),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Even words are held inverted, so every word shifts from its neighbour's inverted output.
  localparam logic [127:0] EVEN_WORDS = {4{16'h0000, 16'hFFFF}};

  always_ff @(posedge response_clk) begin
    if (completion_capture) begin
      case (outstanding_op)
        CFG_READ: response_shift <= {completion_data[31:0], 96'h0} ^ EVEN_WORDS;
        AD_READ: response_shift <= {completion_data[63:0], 64'h0} ^ EVEN_WORDS;
        default: response_shift <= completion_data ^ EVEN_WORDS;
      endcase
    end else begin
      response_shift <= {~response_shift[111:0], 16'hFFFF};
    end
  end

  assign response_start = response_pending && !response_sending && bypass_count == 5'd0
                          && !in_valid && !ring_out_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_pending <= 1'b0;
      response_sending <= 1'b0;
      response_command <= DONE;
      response_remaining <= '0;
    end else if (completion_capture) begin
      response_pending <= completion_kept;
      if (completion_dropped) begin
        response_command <= REFUSED;
        response_remaining <= 4'd0;
      end else begin
        case (outstanding_op)
          CFG_READ: begin
            response_command <= DATA32;
            response_remaining <= 4'd2;
          end
          AD_READ: begin
            response_command <= DATA64;
            response_remaining <= 4'd4;
          end
          FC_READ, ST_READ: begin
            response_command <= DATA128;
            response_remaining <= 4'd8;
          end
          default: begin
            response_command <= DONE;
            response_remaining <= 4'd0;
          end
        endcase
      end
    end else if (response_start) begin
      response_sending <= response_remaining != 4'd0;
      response_pending <= response_remaining != 4'd0;
    end else if (response_sending) begin
      response_remaining <= response_remaining - 4'd1;
      if (response_remaining == 4'd1) begin
        response_sending <= 1'b0;
        response_pending <= 1'b0;
      end
    end
  end

  // RING OUTPUT
  assign bypass_pop = !response_sending && bypass_count != 5'd0
                      && !(bypass_first[bypass_read_pointer] && ring_out_valid_q);

  logic [15:0] ring_out_n;   // held inverted

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_n <= '1;
      ring_out_valid_q <= 1'b0;
    end else if (response_start) begin
      ring_out_n <= ~{HOP_HOST, response_command, outstanding_tag};
      ring_out_valid_q <= 1'b1;
    end else if (response_sending) begin
      ring_out_n <= ~response_shift[127:112];
      ring_out_valid_q <= 1'b1;
    end else if (bypass_pop) begin
      ring_out_n <= ~bypass_word[bypass_read_pointer];
      ring_out_valid_q <= 1'b1;
    end else begin
      ring_out_n <= '1;
      ring_out_valid_q <= 1'b0;
    end
  end

  assign ring_out = ~ring_out_n;

  assign ring_out_valid = ring_out_valid_q && !reset;

  // CHECKS
  // Disabled also while reset is still unknown, before the synchronizer has filled.
  no_bypass_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(bypass_write && !bypass_pop && bypass_count == 5'(BYPASS_WORDS)));

endmodule
