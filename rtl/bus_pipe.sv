// Spectrum-analyzer bus pipeline

module bus_pipe (
  input  logic        clk,
  input  logic [96:0] bus_in,
  output logic [96:0] bus_out
);

  logic [96:0] stage1;

  // Keep both stages free of reset so that a capture reset never blanks the bus.
  always_ff @(posedge clk) begin
    stage1  <= bus_in;
    bus_out <= stage1;
  end

endmodule
