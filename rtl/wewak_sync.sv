module wewak_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_dfrbpq_1 u_first (
      .D      (d[i]),
      .CLK    (clk),
      .RESET_B(rst_n),
      .Q      (first[i])
    );

    sg13g2_dfrbpq_1 u_second (
      .D      (first[i]),
      .CLK    (clk),
      .RESET_B(rst_n),
      .Q      (q[i])
    );
  end

endmodule
