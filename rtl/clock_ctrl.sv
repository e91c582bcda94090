// On-chip clock controller

module clock_ctrl (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic occ_en,
  output logic clk_out
);

  // synchronize scan enable
  // The controller has no reset, so the flops settle during shift, which
  // holds scan_en high for far longer than three functional cycles.
  logic scan_en_sync;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_scan_en_sync (
    .clk   (clk_func),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // count capture pulses
  logic [1:0] pulse_count;

  always_ff @(posedge clk_func) begin
    if (scan_en_sync) begin
      pulse_count <= 2'd0;
    end else if (pulse_count != 2'd2) begin
      pulse_count <= pulse_count + 2'd1;
    end
  end

  logic capture_en;

  assign capture_en = occ_en & ~scan_en_sync & (pulse_count != 2'd2);

  // gate the functional clock
  logic clk_gated;

  clock_gate u_gate (
    .clk     (clk_func),
    .en      (capture_en),
    .test_en (~test_mode),
    .gclk    (clk_gated)
  );

  // select the scan clock for shift
  // The select takes scan_en without synchronization. The gate is closed at
  // both of its edges, and the test protocol changes scan_en only while
  // scan_clk is low, so neither input is high when the mux switches.
  clock_mux u_mux (
    .clk_a   (clk_gated),
    .clk_b   (scan_clk),
    .sel_b   (test_mode & scan_en),
    .clk_out (clk_out)
  );

endmodule
