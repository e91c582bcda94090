// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // assert at once, release on the second clock edge
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // bypass in test mode
  // The reset pin drives the flops directly so that scan patterns control
  // every reset without a clock edge.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
