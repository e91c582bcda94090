// Clock controller with a plain AND gate

module clock_ctrl (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic occ_en,
  output logic clk_out
);

  logic scan_en_sync;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_scan_en_sync (
    .clk   (clk_func),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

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

  // gate without a latch
  // The enable changes right after the rising edge it should wait for, so
  // this variant passes an early pulse and a runt and must fail the check.
  logic clk_gated;

  assign clk_gated = clk_func & (capture_en | ~test_mode);

  clock_mux u_mux (
    .clk_a   (clk_gated),
    .clk_b   (scan_clk),
    .sel_b   (test_mode & scan_en),
    .clk_out (clk_out)
  );

endmodule
