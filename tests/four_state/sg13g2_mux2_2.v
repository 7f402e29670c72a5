// Two-input multiplexer

module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  // an unknown select gives X only where the inputs differ
  assign X = S ? A1 : A0;

endmodule
