// Core side of the command and completion crossings, the top registers and token building.
module mau_command_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ring_reset,               // ring domain, falls one ring cycle late
  input  logic         command_request,          // ring domain
  input  logic [3:0]   command_op,               // ring domain, held with command_request
  input  logic [15:0]  command_address,          // ring domain, held with command_request
  input  logic [127:0] command_data,             // ring domain, held with command_request
  output logic         command_acknowledge,
  output logic         completion_request,
  output logic         completion_dropped,
  output logic [127:0] completion_data,
  input  logic         completion_acknowledge,   // ring domain
  output logic [27:0]  flow_key_mask,
  output logic         hold_ingress,
  input  logic         drained,
  output logic         token_request,
  output logic [255:0] token_data,
  input  logic         token_accept,
  input  logic [31:0]  divert_count,
  input  logic         token_done,
  input  logic [127:0] token_result
);

  localparam logic [3:0] CFG_WRITE = 4'h1;
  localparam logic [3:0] CFG_READ = 4'h2;
  localparam logic [3:0] ST_READ = 4'h8;
  localparam logic [3:0] TARGET_TOP = 4'hF;
  localparam logic [27:0] MASK_RESET = 28'hFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h4D41_5531;

  // Cycles that hold_ingress is high before drained is trusted, so a vector taken
  // in the cycle the hold starts is already counted by drained.
  localparam logic [1:0] DRAIN_SETTLE = 2'd2;

  // CROSSING SYNCHRONIZERS
  logic request_seen;
  logic acknowledge_seen;
  logic ring_in_reset;
  logic both_reset;

  mau_synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (command_request),
    .sync_out (request_seen)
  );

  mau_synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .async_in (completion_acknowledge),
    .sync_out (acknowledge_seen)
  );

  mau_synchronizer #(.WIDTH(1)) u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_reset),
    .sync_out (ring_in_reset)
  );

  // The crossing flags survive a reset of this domain alone.
  assign both_reset = reset && ring_in_reset;

  // COMMAND STATE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOKEN,
    RESULT,
    DRAIN,
    RESPOND
  } command_state_t;

  command_state_t state;
  logic           accepted;
  logic           command_capture;
  logic           completion_raise;
  logic           dropped_raise;
  logic           completion_end;

  assign command_capture = request_seen && !command_acknowledge && !accepted
                           && state == IDLE && !reset && !ring_in_reset;
  assign completion_raise = state == RESPOND && !completion_request && !acknowledge_seen && !reset;
  assign dropped_raise = state == IDLE && accepted && !completion_request && !acknowledge_seen;
  assign completion_end = completion_request && acknowledge_seen;

  // COMMAND CAPTURE
  logic [3:0]   held_op;
  logic [15:0]  held_address;
  logic [127:0] held_data;
  logic         capture_clk;

  mau_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (command_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_op <= command_op;
    held_address <= command_address;
    held_data <= command_data;
  end

  // HANDSHAKE FLAGS
  // A request seen during a ring reset carries no command and is acknowledged without a copy.
  // The acknowledge stays high until the completion handshake ends, so the node sends no
  // command while one taken before its reset is still here.
  always_ff @(posedge clk) begin
    if (command_capture || (ring_in_reset && request_seen)) begin
      command_acknowledge <= 1'b1;
    end else if (!request_seen && !accepted) begin
      command_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (both_reset) begin
      accepted <= 1'b0;
      completion_request <= 1'b0;
      completion_dropped <= 1'b0;
    end else if (completion_end) begin
      accepted <= 1'b0;
      completion_request <= 1'b0;
    end else begin
      if (command_capture) begin
        accepted <= 1'b1;
      end
      if (completion_raise || dropped_raise) begin
        completion_request <= 1'b1;
        completion_dropped <= dropped_raise;
      end
    end
  end

  // DECODE
  logic [3:0] target;
  logic       stage_command;
  logic       mask_write;
  logic       register_read;
  logic [31:0] register_value;

  assign target = held_address[15:12];
  assign stage_command = target <= 4'd3 && held_op >= CFG_WRITE && held_op <= ST_READ;
  assign mask_write = target == TARGET_TOP && held_op == CFG_WRITE && held_address[11:0] == 12'h000;
  assign register_read = target == TARGET_TOP && held_op == CFG_READ;

  always_comb begin
    case (held_address[11:0])
      12'h000: register_value = {4'h0, flow_key_mask};
      12'h001: register_value = ID_VALUE;
      12'h002: register_value = divert_count;
      default: register_value = 32'h0000_0000;
    endcase
  end

  // STATE MACHINE
  logic [1:0] drain_cycles;
  logic       drain_done;

  assign drain_done = drain_cycles == DRAIN_SETTLE && drained;

  // A flag of its own selects the token row for the completion data, to keep the
  // 128-bit select off the state decode.
  logic result_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_wait <= 1'b0;
    end else if (state == TOKEN && token_accept) begin
      result_wait <= 1'b1;
    end else if (token_done) begin
      result_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command_capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (stage_command) begin
            state <= TOKEN;
          end else if (mask_write) begin
            state <= DRAIN;
          end else begin
            state <= RESPOND;
          end
        end
        TOKEN: begin
          if (token_accept) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (token_done) begin
            state <= RESPOND;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (completion_raise) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DRAIN FOR A MASK WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_ingress <= 1'b0;
      drain_cycles <= '0;
      flow_key_mask <= MASK_RESET;
    end else begin
      hold_ingress <= (state == DECODE && mask_write) || (state == DRAIN && !drain_done);
      if (state == DRAIN && drain_cycles != DRAIN_SETTLE) begin
        drain_cycles <= drain_cycles + 2'd1;
      end else if (state != DRAIN) begin
        drain_cycles <= '0;
      end
      if (state == DRAIN && drain_done) begin
        flow_key_mask <= held_data[27:0];
      end
    end
  end

  // TOKEN
  // A register of its own, equal to the TOKEN state, since it enters the issue decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      token_request <= 1'b0;
    end else if (state == DECODE && stage_command) begin
      token_request <= 1'b1;
    end else if (token_accept) begin
      token_request <= 1'b0;
    end
  end

  assign token_data = {103'h0, 1'b0, target, held_op, held_address, held_data};

  // COMPLETION DATA
  // Loaded in DECODE for the top's own commands and from the token row for stage commands.
  logic completion_load;
  logic completion_clk;

  assign completion_load = state == DECODE || (result_wait && token_done);

  mau_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (completion_load),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  logic [31:0]  register_word;
  logic [127:0] completion_data_n;   // held inverted

  assign register_word = register_read ? register_value : 32'h0000_0000;

  always_ff @(posedge completion_clk) begin
    completion_data_n <= result_wait ? ~token_result : ~{96'h0, register_word};
  end

  assign completion_data = ~completion_data_n;

endmodule
