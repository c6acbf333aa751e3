module wewak_pll_wrapper (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [5:0] divider,
  output logic       clk,
  output logic       lock
);

  wewak_pll u_pll (
    .REF (ref_clk),
    .EN  (enable),
    .DIV (divider),
    .CLK (clk),
    .LOCK(lock)
  );

endmodule
