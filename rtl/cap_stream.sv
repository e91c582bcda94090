// Capture stream input

module cap_stream (
  input  logic            clk,
  input  logic            rst_n,

  // bits [31:28] are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,

  output logic            sample_valid,
  output logic [23:0]     sample_iq,
  output logic [2:0]      sample_channel,
  output logic            sample_flag,

  input  logic [1:0][2:0] writer_channel,
  output logic [1:0]      writer_hit,
  input  logic [2:0]      correlator_channel,
  output logic            correlator_hit
);

  // raise tready out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
    end
  end

  // register the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    sample_iq      <= s_axis_tdata[23:0];
    sample_channel <= s_axis_tdata[26:24];
    sample_flag    <= s_axis_tdata[27];
  end

  // filter by channel
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      writer_hit[b] = sample_valid && (sample_channel == writer_channel[b]);
    end
    correlator_hit = sample_valid && (sample_channel == correlator_channel);
  end

endmodule
