module wewak_pll (
  input        REF,
  input        EN,
  input  [5:0] DIV,
  output       CLK,
  output       LOCK
);
endmodule
