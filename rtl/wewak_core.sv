module wewak_core #(
  parameter int LANES = 6
) (
  input  logic       pix_clk,
  input  logic [9:0] pix_data,
  input  logic       pix_fval,
  input  logic       pix_lval,
  output logic       flow_clk,
  output logic [7:0] flow_data,
  output logic       flow_valid,
  output logic       flow_sof,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_en,
  input  logic       ring_in,
  output logic       ring_out,
  output logic       ring_irq,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       ref_clk,
  output logic       pll_lock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  // clocks and resets
  logic       clk_core;
  logic       clk_pix;
  logic       clk_ring;
  logic       core_rst_n;
  logic       pix_rst_n;
  logic       ring_rst_n;
  logic       pix_chip_rst_n;
  logic       core_chip_rst_n;
  logic       pll_enable;
  logic [5:0] pll_divider;
  logic       core_reset;
  logic       capture_reset;

  wewak_clock_reset u_clock_reset (
    .ref_clk        (ref_clk),
    .pix_clk        (pix_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pll_enable     (pll_enable),
    .pll_divider    (pll_divider),
    .core_reset     (core_reset),
    .capture_reset  (capture_reset),
    .clk_core       (clk_core),
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .core_rst_n     (core_rst_n),
    .pix_rst_n      (pix_rst_n),
    .ring_rst_n     (ring_rst_n),
    .pix_chip_rst_n (pix_chip_rst_n),
    .core_chip_rst_n(core_chip_rst_n),
    .pll_lock       (pll_lock)
  );

  // register ring
  logic        settings_request;
  logic        settings_answer;
  logic [32:0] settings_hold;
  logic        status_request;
  logic        core_running;
  logic        status_answer;
  logic [32:0] status_hold;

  wewak_ring u_ring (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_en         (ring_en),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_irq        (ring_irq),
    .pll_lock        (pll_lock),
    .pll_enable      (pll_enable),
    .pll_divider     (pll_divider),
    .core_reset      (core_reset),
    .capture_reset   (capture_reset),
    .settings_request(settings_request),
    .settings_answer (settings_answer),
    .settings_hold   (settings_hold),
    .core_running    (core_running),
    .status_request  (status_request),
    .status_answer   (status_answer),
    .status_hold     (status_hold)
  );

  // capture
  logic        fifo_write_valid;
  logic [35:0] fifo_write_data;
  logic        fifo_write_ready;
  logic        fifo_write_halted;

  wewak_capture u_capture (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .scan_en         (scan_en),
    .pix_data        (pix_data),
    .pix_fval        (pix_fval),
    .pix_lval        (pix_lval),
    .settings_request(settings_request),
    .settings_answer (settings_answer),
    .settings_hold   (settings_hold),
    .fifo_write_valid(fifo_write_valid),
    .fifo_write_data (fifo_write_data),
    .fifo_write_ready(fifo_write_ready),
    .fifo_halted     (fifo_write_halted)
  );

  // pixel to core FIFO
  logic        fifo_valid;
  logic [35:0] fifo_data;
  logic        fifo_pop;

  wewak_fifo u_fifo (
    .write_clk          (clk_pix),
    .write_rst_n        (pix_rst_n),
    .write_pointer_rst_n(pix_chip_rst_n),
    .scan_en            (scan_en),
    .write_valid        (fifo_write_valid),
    .write_data         (fifo_write_data),
    .write_ready        (fifo_write_ready),
    .write_halted       (fifo_write_halted),
    .read_clk           (clk_core),
    .read_rst_n         (core_rst_n),
    .read_pointer_rst_n (core_chip_rst_n),
    .read_valid         (fifo_valid),
    .read_data          (fifo_data),
    .read_pop           (fifo_pop)
  );

  // solver and status
  logic [7:0]  frames_done;
  logic [7:0]  overruns;
  logic [16:0] solve_cycles;
  logic [7:0]  solver_flow_data;

  wewak_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_pop    (fifo_pop),
    .frames_done (frames_done),
    .overruns    (overruns),
    .solve_cycles(solve_cycles),
    .flow_clk    (flow_clk),
    .flow_data   (solver_flow_data),
    .flow_valid  (flow_valid),
    .flow_sof    (flow_sof)
  );

  wewak_status u_status (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .hold_rst_n  (core_chip_rst_n),
    .request     (status_request),
    .frames_done (frames_done),
    .overruns    (overruns),
    .solve_cycles(solve_cycles),
    .running     (core_running),
    .answer      (status_answer),
    .hold        (status_hold)
  );

  // Scan chains are stitched after synthesis. Their inputs share the
  // pixel pads and their ends replace the ties on scan_out at these muxes.
  assign scan_out = 4'd0;

  for (genvar i = 0; i < 4; i++) begin : g_scan_out
    wewak_test_mux u_select (
      .functional_in(solver_flow_data[i]),
      .test_in      (scan_out[i]),
      .test_mode    (test_mode),
      .out          (flow_data[i])
    );
  end

  assign flow_data[7:4] = solver_flow_data[7:4];

endmodule
