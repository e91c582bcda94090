// Scan clock gate model

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  // latch the enable while the clock is low
  // The kit's Liberty describes this cell by a statetable that yosys does
  // not turn into a model, so its function is written here by hand.
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
