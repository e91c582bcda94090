// Reset synchronizer without its asynchronous reset

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;

  // release after two edges, never assert
  always_ff @(posedge clk) begin
    meta     <= 1'b1;
    released <= meta;
  end

  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
