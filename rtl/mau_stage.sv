// Match-action stage partition: two lanes with shared configuration and the table sweep after reset.
module mau_stage #(
  parameter int ACTION_UNITS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         freeze,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,        // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_token,
  input  logic [255:0] in_data0,
  input  logic [255:0] in_data1,
  output logic [1:0]   out_valid,
  output logic [1:0]   out_token,
  output logic [255:0] out_data0,
  output logic [255:0] out_data1,
  output logic [1:0]   release_out
);

  if (ACTION_UNITS < 6 || ACTION_UNITS > 12) begin : g_action_units_check
    $error("ACTION_UNITS must lie between 6 and 12");
  end

  logic reset;

  assign reset = !core_rst_n;
  assign scan_out = '0;

  // CONFIGURATION
  // Configuration tokens are taken from lane 0, whose payload lane 1 copies.
  logic                               command_execute;
  logic [3:0]                         command_op;
  logic [11:0]                        command_address;
  logic [31:0]                        command_data;
  logic [31:0]                        config_read_data;
  logic [15:0][4:0]                   key_select;
  logic [10:0]                        miss_pointer;
  logic [3:0][ACTION_UNITS-1:0][12:0] profile;

  mau_stage_config #(
    .ACTION_UNITS (ACTION_UNITS)
  ) u_config (
    .clk             (core_clk),
    .reset           (reset),
    .freeze          (freeze),
    .scan_en         (scan_en),
    .command_execute (command_execute),
    .command_op      (command_op),
    .command_address (command_address),
    .command_data    (command_data),
    .read_data       (config_read_data),
    .key_select      (key_select),
    .miss_pointer    (miss_pointer),
    .profile         (profile)
  );

  // TABLE SWEEP
  logic       sweep_active;
  logic [7:0] sweep_address;

  mau_table_sweep u_sweep (
    .clk     (core_clk),
    .reset   (reset),
    .freeze  (freeze),
    .scan_en (scan_en),
    .active  (sweep_active),
    .address (sweep_address)
  );

  // LANES
  logic [63:0] lane0_state_entry;
  logic [63:0] lane1_state_entry;

  // verilator lint_off UNUSEDSIGNAL
  logic        lane1_command_execute;   // lane 1 carries a copy of the token
  logic [3:0]  lane1_command_op;
  logic [11:0] lane1_command_address;
  logic [31:0] lane1_command_data;
  // verilator lint_on UNUSEDSIGNAL

  mau_lane #(
    .ACTION_UNITS (ACTION_UNITS),
    .LANE         (0)
  ) u_lane0 (
    .clk                 (core_clk),
    .reset               (reset),
    .freeze              (freeze),
    .scan_en             (scan_en),
    .in_valid            (in_valid[0]),
    .in_token            (in_token[0]),
    .in_data             (in_data0),
    .out_valid           (out_valid[0]),
    .out_token           (out_token[0]),
    .out_data            (out_data0),
    .release_out         (release_out[0]),
    .key_select          (key_select),
    .miss_pointer        (miss_pointer),
    .profile             (profile),
    .config_read_data    (config_read_data),
    .command_execute     (command_execute),
    .command_op          (command_op),
    .command_address     (command_address),
    .command_data        (command_data),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .state_entry         (lane0_state_entry),
    .partner_state_entry (lane1_state_entry)
  );

  mau_lane #(
    .ACTION_UNITS (ACTION_UNITS),
    .LANE         (1)
  ) u_lane1 (
    .clk                 (core_clk),
    .reset               (reset),
    .freeze              (freeze),
    .scan_en             (scan_en),
    .in_valid            (in_valid[1]),
    .in_token            (in_token[1]),
    .in_data             (in_data1),
    .out_valid           (out_valid[1]),
    .out_token           (out_token[1]),
    .out_data            (out_data1),
    .release_out         (release_out[1]),
    .key_select          (key_select),
    .miss_pointer        (miss_pointer),
    .profile             (profile),
    .config_read_data    (config_read_data),
    .command_execute     (lane1_command_execute),
    .command_op          (lane1_command_op),
    .command_address     (lane1_command_address),
    .command_data        (lane1_command_data),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .state_entry         (lane1_state_entry),
    .partner_state_entry (lane0_state_entry)
  );

endmodule
