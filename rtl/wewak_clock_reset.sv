module wewak_clock_reset (
  input  logic       ref_clk,
  input  logic       pix_clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       pll_enable,
  input  logic [5:0] pll_divider,
  input  logic       core_reset,
  input  logic       capture_reset,
  output logic       clk_core,
  output logic       clk_pix,
  output logic       clk_ring,
  output logic       core_rst_n,
  output logic       pix_rst_n,
  output logic       ring_rst_n,
  output logic       pix_chip_rst_n,
  output logic       core_chip_rst_n,
  output logic       pll_lock
);

  logic pll_clk;

  wewak_pll_wrapper u_pll (
    .ref_clk(ref_clk),
    .enable (pll_enable),
    .divider(pll_divider),
    .clk    (pll_clk),
    .lock   (pll_lock)
  );

  // test clock muxes
  wewak_clock_mux u_core_mux (
    .functional_clk(pll_clk),
    .test_clk      (ref_clk),
    .test_mode     (test_mode),
    .clk           (clk_core)
  );

  wewak_clock_mux u_pix_mux (
    .functional_clk(pix_clk),
    .test_clk      (ref_clk),
    .test_mode     (test_mode),
    .clk           (clk_pix)
  );

  wewak_clock_mux u_ring_mux (
    .functional_clk(ring_clk),
    .test_clk      (ref_clk),
    .test_mode     (test_mode),
    .clk           (clk_ring)
  );

  // domain resets
  logic core_request_n;
  logic pix_request_n;

  assign core_request_n = rst_n & pll_lock & ~core_reset;
  assign pix_request_n  = rst_n & ~capture_reset;

  wewak_reset_sync u_core_reset (
    .clk         (clk_core),
    .request_n   (core_request_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_n     (core_rst_n)
  );

  wewak_reset_sync u_pix_reset (
    .clk         (clk_pix),
    .request_n   (pix_request_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_n     (pix_rst_n)
  );

  wewak_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .request_n   (rst_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_n     (ring_rst_n)
  );

  // The chip reset alone, for the FIFO pointers and the status hold. A
  // reset of one domain must leave what the other domain reads untouched.
  wewak_reset_sync u_pix_chip_reset (
    .clk         (clk_pix),
    .request_n   (rst_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_n     (pix_chip_rst_n)
  );

  wewak_reset_sync u_core_chip_reset (
    .clk         (clk_core),
    .request_n   (rst_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_n     (core_chip_rst_n)
  );

endmodule
