module wewak_reset_sync (
  input  logic clk,
  input  logic request_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_n
);

  logic flop_reset_n;
  logic first;
  logic second;

  // in test mode the pad reset drives these flops too, so they stay shiftable
  wewak_test_mux u_flop_bypass (
    .functional_in(request_n),
    .test_in      (test_reset_n),
    .test_mode    (test_mode),
    .out          (flop_reset_n)
  );

  sg13g2_dfrbpq_1 u_first (
    .D      (1'b1),
    .CLK    (clk),
    .RESET_B(flop_reset_n),
    .Q      (first)
  );

  sg13g2_dfrbpq_1 u_second (
    .D      (first),
    .CLK    (clk),
    .RESET_B(flop_reset_n),
    .Q      (second)
  );

  wewak_test_mux u_bypass (
    .functional_in(second),
    .test_in      (test_reset_n),
    .test_mode    (test_mode),
    .out          (reset_n)
  );

endmodule
