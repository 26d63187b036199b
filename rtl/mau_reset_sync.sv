// Reset synchronizer: an active-low reset port becomes a registered, active-high domain reset.
module mau_reset_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous reset port
  input  logic test_mode,    // passes the port straight through
  output logic reset         // synchronous, active high
);

  logic rst_n_synced;

  mau_synchronizer #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_synced)
  );

  assign reset = test_mode ? !rst_n : !rst_n_synced;

endmodule
