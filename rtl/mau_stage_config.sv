// Stage configuration registers, written and read by configuration tokens at the input register.
module mau_stage_config #(
  parameter int ACTION_UNITS = 8
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               freeze,
  input  logic                               scan_en,

  input  logic                               command_execute,
  input  logic [3:0]                         command_op,
  input  logic [11:0]                        command_address,
  input  logic [31:0]                        command_data,
  output logic [31:0]                        read_data,

  output logic [15:0][4:0]                   key_select,
  output logic [10:0]                        miss_pointer,     // valid, profile, index
  output logic [3:0][ACTION_UNITS-1:0][12:0] profile          // instruction bits 15:3
);

  localparam logic [3:0]  OP_CONFIG_WRITE = 4'd1;
  localparam logic [11:0] MISS_POINTER_ADDRESS = 12'h010;
  localparam logic [11:0] PROFILE_BASE = 12'h100;

  logic store;

  assign store = command_execute && command_op == OP_CONFIG_WRITE && !freeze;

  // Every register word has its own clock gate, which takes the place of a load enable on each bit. The gate also
  // opens in reset, so that the synchronous reset reaches the word.

  // KEY_SELECT
  for (genvar i = 0; i < 4; i++) begin : g_key_select
    logic             gated_clk;
    logic [3:0][4:0]  value_n;   // held inverted

    mau_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store && command_address == 12'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int j = 0; j < 4; j++) begin
        if (reset) begin
          value_n[j] <= ~5'(4 * i + j);
        end else begin
          value_n[j] <= ~command_data[8*j +: 5];
        end
      end
    end

    assign key_select[4*i +: 4] = ~value_n;
  end

  // MISS_POINTER
  logic miss_pointer_clk;

  mau_clock_gate u_gate_miss_pointer (
    .clk         (clk),
    .enable      ((store && command_address == MISS_POINTER_ADDRESS) || reset),
    .test_enable (scan_en),
    .gated_clk   (miss_pointer_clk)
  );

  always_ff @(posedge miss_pointer_clk) begin
    if (reset) begin
      miss_pointer <= '0;
    end else begin
      miss_pointer <= {command_data[15], command_data[13:12], command_data[7:0]};
    end
  end

  // PROFILE
  for (genvar p = 0; p < 4; p++) begin : g_profile
    for (genvar u = 0; u < ACTION_UNITS; u++) begin : g_unit
      logic        gated_clk;
      logic [12:0] value_n;   // held inverted

      mau_clock_gate u_gate (
        .clk         (clk),
        .enable      ((store && command_address == PROFILE_BASE + 12'(16 * p + u)) || reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          value_n <= '1;
        end else begin
          value_n <= ~command_data[15:3];
        end
      end

      assign profile[p][u] = ~value_n;
    end
  end

  // READ
  // Reserved bits are not stored and read as zero.
  logic [12:0] profile_word;
  logic [19:0] key_select_word;

  always_comb begin
    profile_word = '0;
    for (int p = 0; p < 4; p++) begin
      for (int u = 0; u < ACTION_UNITS; u++) begin
        profile_word = profile_word | ({13{command_address[5:0] == 6'(16 * p + u)}} & profile[p][u]);
      end
    end
  end

  assign key_select_word = key_select[4*command_address[1:0] +: 4];

  always_comb begin
    read_data = '0;
    if (command_address[11:2] == '0) begin
      for (int j = 0; j < 4; j++) begin
        read_data[8*j +: 5] = key_select_word[5*j +: 5];
      end
    end
    if (command_address == MISS_POINTER_ADDRESS) begin
      read_data[15] = miss_pointer[10];
      read_data[13:12] = miss_pointer[9:8];
      read_data[7:0] = miss_pointer[7:0];
    end
    if (command_address[11:6] == PROFILE_BASE[11:6]) begin
      read_data[15:3] = profile_word;
    end
  end

endmodule
