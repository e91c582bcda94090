// Spectrum-analyzer bus pipeline with a third stage

module bus_pipe (
  input  logic        clk,
  input  logic [96:0] bus_in,
  output logic [96:0] bus_out
);

  logic [96:0] stage1;
  logic [96:0] stage2;

  // The extra stage makes the bus three cycles long, which the bus latency
  // simulation must reject.
  always_ff @(posedge clk) begin
    stage1  <= bus_in;
    stage2  <= stage1;
    bus_out <= stage2;
  end

endmodule
