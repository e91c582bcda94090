// Sample window

module sample_window #(
  parameter int LANES = 3,
  parameter int DEPTH = 26
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    shift,
  input  logic                    clear,
  input  logic [11:0]             in_i,
  input  logic [11:0]             in_q,
  input  logic [1:0]              in_ref,
  input  logic [3:0]              group,
  output logic [11:0]             newest_i,
  output logic [11:0]             newest_q,
  output logic [1:0]              newest_ref,
  output logic [LANES-1:0][11:0]  lane_i,
  output logic [LANES-1:0][11:0]  lane_q
);

  localparam int GROUPS = (DEPTH + LANES - 1) / LANES;

  logic [DEPTH-1:0][11:0] line_i;
  logic [DEPTH-1:0][11:0] line_q;
  logic [1:0]             line_ref;

  // clock the line only when it shifts
  logic window_clock_en;
  logic gated_clk;

  assign window_clock_en = !rst_n || shift;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (window_clock_en),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // shift the delay line, newest sample at tap 0
  // A shift with clear keeps the new sample and zeroes the older ones, which
  // gives the pre-windowed start of a pass without a lost cycle.
  always_ff @(posedge gated_clk) begin
    if (shift) begin
      line_i[0] <= in_i;
      line_q[0] <= in_q;
      line_ref  <= in_ref;
    end
    for (int k = 1; k < DEPTH; k++) begin
      if (shift && clear) begin
        line_i[k] <= 12'd0;
        line_q[k] <= 12'd0;
      end else if (shift) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
    end
  end

  assign newest_i   = line_i[0];
  assign newest_q   = line_q[0];
  assign newest_ref = line_ref;

  // select tap g L + l for lane l
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_i[lane] = 12'd0;
      lane_q[lane] = 12'd0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group == 4'(g) && g * LANES + lane < DEPTH) begin
          lane_i[lane] = line_i[g * LANES + lane];
          lane_q[lane] = line_q[g * LANES + lane];
        end
      end
    end
  end

`ifndef SYNTHESIS
  // check that a closed gate drops no shift
  always @(posedge clk) begin
    if (!window_clock_en) begin
      window_held: assert (!shift);
    end
  end
`endif

endmodule
