// Reset synchronizer wrapper with its test-mode bypass as fixed cells of the kit.
module mau_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output reset
);

  wire rst_n_synced;
  wire port_reset;
  wire synced_reset;
  wire functional_mode;

  mau_synchronizer #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_synced)
  );

  // An AND-OR bypass, so that test_mode held low cuts the port off structurally, not only in function.
  INVx1_ASAP7_75t_L u_port_reset (.A(rst_n), .Y(port_reset));
  INVx1_ASAP7_75t_L u_synced_reset (.A(rst_n_synced), .Y(synced_reset));
  INVx1_ASAP7_75t_L u_functional_mode (.A(test_mode), .Y(functional_mode));
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (port_reset),
    .B1 (functional_mode),
    .B2 (synced_reset),
    .Y  (reset)
  );

endmodule
