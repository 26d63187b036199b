// Action step of a lane: profile select, the action units and the container write-back.
module mau_action_step #(
  parameter int ACTION_UNITS = 8
) (
  input  logic [255:0]                       containers_in,
  input  logic [63:0]                        action_word,      // action-data read data
  input  logic                               act,              // a vector with a valid pointer
  input  logic                               read_token,       // an action-data read token of this stage
  input  logic [1:0]                         profile_select,
  input  logic [3:0][ACTION_UNITS-1:0][12:0] profile,
  output logic [255:0]                       containers_out
);

  // PROFILE SELECT
  logic [ACTION_UNITS-1:0][12:0] instruction;

  assign instruction = profile[profile_select];

  // UNITS
  logic [ACTION_UNITS-1:0][31:0] result;
  logic [ACTION_UNITS-1:0][7:0]  writes;

  for (genvar u = 0; u < ACTION_UNITS; u++) begin : g_unit
    mau_action_unit u_unit (
      .instruction (instruction[u]),
      .containers  (containers_in),
      .immediate   (action_word[31:0]),
      .result      (result[u]),
      .writes      (writes[u])
    );
  end

  // WRITE-BACK
  // The selects come from the profile alone, so the late results pass one AND-OR per bit.
  logic [7:0][ACTION_UNITS-1:0] select;
  logic [7:0]                   keep;
  logic [7:0]                   take_word;

  always_comb begin
    logic claimed;
    for (int c = 0; c < 8; c++) begin
      claimed = 1'b0;
      for (int u = ACTION_UNITS - 1; u >= 0; u--) begin
        select[c][u] = act && writes[u][c] && !claimed;
        claimed = claimed || select[c][u];
      end
      take_word[c] = read_token && c < 2;
      keep[c] = !claimed && !take_word[c];
    end
  end

  always_comb begin
    logic [31:0] value;
    for (int c = 0; c < 8; c++) begin
      value = {32{keep[c]}} & containers_in[32*c +: 32];
      for (int u = 0; u < ACTION_UNITS; u++) begin
        value = value | ({32{select[c][u]}} & result[u]);
      end
      value = value | ({32{take_word[c]}} & action_word[32*(c % 2) +: 32]);
      containers_out[32*c +: 32] = value;
    end
  end

endmodule
