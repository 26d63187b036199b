// Pair rules of the issue decision: which new member issues, is diverted or waits, and when a token goes.
module mau_issue_rules (
  input  logic [1:0]  pending,          // member present and not yet issued or diverted
  input  logic [11:0] new_index0,
  input  logic [11:0] new_index1,
  input  logic [1:0]  ghost_match,
  input  logic [1:0]  real_match,
  input  logic [1:0]  replay_due,
  input  logic        token_request,
  input  logic        token_starving,
  input  logic        freeze,
  input  logic        sweep_active,
  output logic        token_go,
  output logic [1:0]  issue_new,
  output logic [1:0]  divert
);

  // TOKEN
  assign token_go = token_request && !(|replay_due) && !freeze && !sweep_active;

  // WAITS FOR THE WHOLE PAIR
  logic hold_pair;
  logic ghost_wait;

  assign hold_pair = token_go || freeze || sweep_active;
  assign ghost_wait = |(pending & ghost_match);

  // LANE 0
  logic open0;
  logic conflict0;

  assign open0 = pending[0] && !hold_pair && !ghost_wait && !replay_due[0];
  assign conflict0 = real_match[0];
  assign issue_new[0] = open0 && !conflict0;
  assign divert[0] = open0 && conflict0 && !token_starving;

  // LANE 1
  // Lane 1 follows lane 0 of its own flow: it waits behind a lane 0 that waits or is diverted, and is
  // diverted behind a lane 0 that issues.
  logic pair_match;
  logic open1;
  logic conflict1;

  assign pair_match = pending[0] && (new_index0 == new_index1);
  assign open1 = pending[1] && !hold_pair && !ghost_wait && !replay_due[1] && !(pair_match && !issue_new[0]);
  assign conflict1 = real_match[1] || pair_match;
  assign issue_new[1] = open1 && !conflict1;
  assign divert[1] = open1 && conflict1 && !token_starving;

endmodule
