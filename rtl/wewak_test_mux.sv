module wewak_test_mux (
  input  logic functional_in,
  input  logic test_in,
  input  logic test_mode,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0(functional_in),
    .A1(test_in),
    .S (test_mode),
    .X (out)
  );

endmodule
