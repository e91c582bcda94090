// Clock mux

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel_b,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk_a),
    .A1 (clk_b),
    .S  (sel_b),
    .X  (clk_out)
  );

endmodule
