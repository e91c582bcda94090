// Clock mux cell model

module sg13g2_mux2_2 (X, A0, A1, S);

  output X;
  input  A0;
  input  A1;
  input  S;

  assign X = S ? A1 : A0;

endmodule
