module wewak_chip (
  input  logic       pix_clk,
  input  logic [9:0] pix_data,
  input  logic       pix_fval,
  input  logic       pix_lval,
  output wire        flow_clk,
  output wire  [7:0] flow_data,
  output wire        flow_valid,
  output wire        flow_sof,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_en,
  input  logic       ring_in,
  output wire        ring_out,
  output wire        ring_irq,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       ref_clk,
  output wire        pll_lock
);

  logic       core_pix_clk;
  logic [9:0] core_pix_data;
  logic       core_pix_fval;
  logic       core_pix_lval;
  logic       core_flow_clk;
  logic [7:0] core_flow_data;
  logic       core_flow_valid;
  logic       core_flow_sof;
  logic       core_rst_n;
  logic       core_ring_clk;
  logic       core_ring_en;
  logic       core_ring_in;
  logic       core_ring_out;
  logic       core_ring_irq;
  logic       core_scan_en;
  logic       core_test_mode;
  logic       core_ref_clk;
  logic       core_pll_lock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] core_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  wewak_core u_core (
    .pix_clk   (core_pix_clk),
    .pix_data  (core_pix_data),
    .pix_fval  (core_pix_fval),
    .pix_lval  (core_pix_lval),
    .flow_clk  (core_flow_clk),
    .flow_data (core_flow_data),
    .flow_valid(core_flow_valid),
    .flow_sof  (core_flow_sof),
    .rst_n     (core_rst_n),
    .ring_clk  (core_ring_clk),
    .ring_en   (core_ring_en),
    .ring_in   (core_ring_in),
    .ring_out  (core_ring_out),
    .ring_irq  (core_ring_irq),
    .scan_en   (core_scan_en),
    .test_mode (core_test_mode),
    .ref_clk   (core_ref_clk),
    .pll_lock  (core_pll_lock),
    .scan_in   (core_pix_data[3:0]),
    .scan_out  (core_scan_out)
  );

  // west: sensor
  sg13g2_IOPadIn pad_pix_clk (.pad(pix_clk), .p2c(core_pix_clk));
  sg13g2_IOPadIn pad_pix_data_0 (.pad(pix_data[0]), .p2c(core_pix_data[0]));
  sg13g2_IOPadIn pad_pix_data_1 (.pad(pix_data[1]), .p2c(core_pix_data[1]));
  sg13g2_IOPadIn pad_pix_data_2 (.pad(pix_data[2]), .p2c(core_pix_data[2]));
  sg13g2_IOPadIn pad_pix_data_3 (.pad(pix_data[3]), .p2c(core_pix_data[3]));
  sg13g2_IOPadIn pad_pix_data_4 (.pad(pix_data[4]), .p2c(core_pix_data[4]));
  sg13g2_IOPadIn pad_pix_data_5 (.pad(pix_data[5]), .p2c(core_pix_data[5]));
  sg13g2_IOPadIn pad_pix_data_6 (.pad(pix_data[6]), .p2c(core_pix_data[6]));
  sg13g2_IOPadIn pad_pix_data_7 (.pad(pix_data[7]), .p2c(core_pix_data[7]));
  sg13g2_IOPadIn pad_pix_data_8 (.pad(pix_data[8]), .p2c(core_pix_data[8]));
  sg13g2_IOPadIn pad_pix_data_9 (.pad(pix_data[9]), .p2c(core_pix_data[9]));
  sg13g2_IOPadIn pad_pix_fval (.pad(pix_fval), .p2c(core_pix_fval));
  sg13g2_IOPadIn pad_pix_lval (.pad(pix_lval), .p2c(core_pix_lval));

  (* keep *) sg13g2_IOPadVdd pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVss pad_west_vss0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_west_iovdd0 ();

  // east: flow output
  sg13g2_IOPadOut16mA pad_flow_clk (.pad(flow_clk), .c2p(core_flow_clk));
  sg13g2_IOPadOut16mA pad_flow_data_0 (.pad(flow_data[0]), .c2p(core_flow_data[0]));
  sg13g2_IOPadOut16mA pad_flow_data_1 (.pad(flow_data[1]), .c2p(core_flow_data[1]));
  sg13g2_IOPadOut16mA pad_flow_data_2 (.pad(flow_data[2]), .c2p(core_flow_data[2]));
  sg13g2_IOPadOut16mA pad_flow_data_3 (.pad(flow_data[3]), .c2p(core_flow_data[3]));
  sg13g2_IOPadOut16mA pad_flow_data_4 (.pad(flow_data[4]), .c2p(core_flow_data[4]));
  sg13g2_IOPadOut16mA pad_flow_data_5 (.pad(flow_data[5]), .c2p(core_flow_data[5]));
  sg13g2_IOPadOut16mA pad_flow_data_6 (.pad(flow_data[6]), .c2p(core_flow_data[6]));
  sg13g2_IOPadOut16mA pad_flow_data_7 (.pad(flow_data[7]), .c2p(core_flow_data[7]));
  sg13g2_IOPadOut16mA pad_flow_valid (.pad(flow_valid), .c2p(core_flow_valid));
  sg13g2_IOPadOut16mA pad_flow_sof (.pad(flow_sof), .c2p(core_flow_sof));

  (* keep *) sg13g2_IOPadVdd pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVss pad_east_vss0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss pad_east_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss pad_east_iovss1 ();

  // south: control and test
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn pad_ring_clk (.pad(ring_clk), .p2c(core_ring_clk));
  sg13g2_IOPadIn pad_ring_en (.pad(ring_en), .p2c(core_ring_en));
  sg13g2_IOPadIn pad_ring_in (.pad(ring_in), .p2c(core_ring_in));
  sg13g2_IOPadOut4mA pad_ring_out (.pad(ring_out), .c2p(core_ring_out));
  sg13g2_IOPadOut4mA pad_ring_irq (.pad(ring_irq), .c2p(core_ring_irq));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(core_test_mode));

  (* keep *) sg13g2_IOPadVdd pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVdd pad_south_vdd1 ();
  (* keep *) sg13g2_IOPadVdd pad_south_vdd2 ();
  (* keep *) sg13g2_IOPadVss pad_south_vss0 ();
  (* keep *) sg13g2_IOPadVss pad_south_vss1 ();
  (* keep *) sg13g2_IOPadVss pad_south_vss2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss pad_south_iovss0 ();

  // north: reference, lock and the PLL supply
  sg13g2_IOPadIn pad_ref_clk (.pad(ref_clk), .p2c(core_ref_clk));
  sg13g2_IOPadOut4mA pad_pll_lock (.pad(pll_lock), .c2p(core_pll_lock));

  (* keep *) sg13g2_IOPadVdd pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVdd pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadVdd pad_north_vdd2 ();
  (* keep *) sg13g2_IOPadVss pad_north_vss0 ();
  (* keep *) sg13g2_IOPadVss pad_north_vss1 ();
  (* keep *) sg13g2_IOPadVss pad_north_vss2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_north_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_north_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss pad_north_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss pad_north_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss pad_north_iovss2 ();

  // The analog pair reaches the PLL supply pins in the layout only.
  /* verilator lint_off PINCONNECTEMPTY */
  (* keep *) sg13g2_IOPadAnalog pad_north_vdda (.pad(), .padres());
  (* keep *) sg13g2_IOPadAnalog pad_north_vssa (.pad(), .padres());
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
