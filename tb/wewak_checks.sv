`timescale 1ns/1ps

package wewak_check_pkg;

  // last rising edge of each clock source
  realtime ref_rise_ns = -1.0;
  realtime pix_rise_ns = -1.0;
  realtime ring_rise_ns = -1.0;
  realtime pll_rise_ns = -1.0;
  bit test_mode = 1'b0;
  bit chip_reset = 1'b0;

  // last SRAM access of each lane
  realtime lane_access_ns [string];

  // The checks on the two SRAMs of a lane meet under the path above the SRAM
  // wrappers, which a flat netlist keeps in its instance names.
  function automatic string lane_of(string path);
    string wrappers [2] = '{"flow_memory", "gradient_memory"};
    for (int i = path.len() - 1; i > 0; i--) begin
      foreach (wrappers[w]) begin
        if (path.substr(i, i + wrappers[w].len() - 1) == wrappers[w]) return path.substr(0, i - 1);
      end
    end
    return "";
  endfunction

endpackage

// Cells and macros stand in the sign-off's flat mutant netlists and in the
// gate-level runs too. The checks inside RTL modules further down see only
// the hierarchical RTL.

// clock sources and modes at the chip's pins

module wewak_clock_sources (
  input logic ref_clk,
  input logic pix_clk,
  input logic ring_clk,
  input logic rst_n,
  input logic test_mode
);
  import wewak_check_pkg::*;

  always @(posedge ref_clk) ref_rise_ns = $realtime;
  always @(posedge pix_clk) pix_rise_ns = $realtime;
  always @(posedge ring_clk) ring_rise_ns = $realtime;

  always @(test_mode or rst_n) begin
    wewak_check_pkg::test_mode = (test_mode === 1'b1);
    chip_reset = (rst_n !== 1'b1);
  end

endmodule

module wewak_pll_clock (
  input logic CLK
);
  import wewak_check_pkg::*;

  always @(posedge CLK) pll_rise_ns = $realtime;

endmodule

// Each rising clock edge of a flip-flop is one of the PLL, pix_clk or ring_clk,
// or of ref_clk in test mode. The check waits for the falling edge, by which
// the source has noted its own.
module wewak_flop_clock_check (
  input logic CLK,
  input logic RESET_B
);
  import wewak_check_pkg::*;

  logic    previous = 1'b0;
  bit      waiting = 1'b0;
  bit      rise_test;
  realtime rise_ns;
  bit      matched;

  always @(CLK) begin
    if (CLK === 1'b1 && previous === 1'b0 && RESET_B === 1'b1 && !chip_reset) begin
      waiting = 1'b1;
      rise_ns = $realtime;
      rise_test = wewak_check_pkg::test_mode;
    end else if (CLK === 1'b0 && waiting) begin
      waiting = 1'b0;
      if (rise_test) matched = (ref_rise_ns == rise_ns);
      else matched = (pll_rise_ns == rise_ns) || (pix_rise_ns == rise_ns) || (ring_rise_ns == rise_ns);
      assert (matched)
      else $error("%m: clock rose at %0.3f ns with no rising edge of %s", rise_ns,
                  rise_test ? "ref_clk in test mode" : "the PLL, pix_clk or ring_clk");
    end
    previous = CLK;
  end

endmodule

// SRAM enables and the lane's SRAM clock gate

module wewak_sram_check #(
  parameter int WIDTH = 64
) (
  input logic             a_clk,
  input logic             a_men,
  input logic             a_wen,
  input logic             a_ren,
  input logic [WIDTH-1:0] a_mask,
  input logic             b_clk,
  input logic             b_men,
  input logic             b_wen,
  input logic             b_ren,
  input logic [WIDTH-1:0] b_mask
);
  import wewak_check_pkg::*;

  // COLS + 9 at six lanes
  localparam int SRAM_CLOCK_EDGES = 17;

  string   lane;
  realtime edge_ns = -1.0;
  int      edges = 0;

  initial begin
    lane = lane_of($sformatf("%m"));
    if (lane == "") $error("%m: no lane above this SRAM");
  end

  task automatic port_edge(string name, logic men, logic wen, logic ren, logic [WIDTH-1:0] mask);
    if (men !== 1'b1) return;
    lane_access_ns[lane] = $realtime;
    if (ren === 1'b1)
      assert (wen === 1'b0) else $error("%m: port %s reads with its write enable high", name);
    if (wen === 1'b1)
      assert (mask != '0) else $error("%m: port %s writes with every mask bit low", name);
  endtask

  always @(posedge a_clk) port_edge("A", a_men, a_wen, a_ren, a_mask);
  always @(posedge b_clk) port_edge("B", b_men, b_wen, b_ren, b_mask);

  // counted at the falling edge, once both SRAMs of the lane have noted their accesses
  always @(posedge a_clk) edge_ns = $realtime;

  always @(negedge a_clk) begin
    if (edge_ns >= 0.0) begin
      if (lane_access_ns.exists(lane) && lane_access_ns[lane] == edge_ns) edges = 0;
      else edges++;
      assert (edges <= SRAM_CLOCK_EDGES)
      else $error("%m: SRAM clock still running %0d edges after the lane's last access", edges);
    end
  end

endmodule

bind wewak_chip wewak_clock_sources u_clock_sources (
  .ref_clk  (ref_clk),
  .pix_clk  (pix_clk),
  .ring_clk (ring_clk),
  .rst_n    (rst_n),
  .test_mode(test_mode)
);

bind wewak_pll wewak_pll_clock u_pll_clock (.CLK(CLK));

bind sg13g2_dfrbpq_1 wewak_flop_clock_check u_clock_check (
  .CLK    (CLK),
  .RESET_B(RESET_B)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist wewak_sram_check #(.WIDTH(64)) u_sram_check (
  .a_clk (A_CLK),
  .a_men (A_MEN),
  .a_wen (A_WEN),
  .a_ren (A_REN),
  .a_mask(A_BM),
  .b_clk (1'b0),
  .b_men (1'b0),
  .b_wen (1'b0),
  .b_ren (1'b0),
  .b_mask(64'd0)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist wewak_sram_check #(.WIDTH(32)) u_sram_check (
  .a_clk (A_CLK),
  .a_men (A_MEN),
  .a_wen (A_WEN),
  .a_ren (A_REN),
  .a_mask(A_BM),
  .b_clk (B_CLK),
  .b_men (B_MEN),
  .b_wen (B_WEN),
  .b_ren (B_REN),
  .b_mask(B_BM)
);

// T in stage 5 from P and k of stage 3 and f of stage 2, two edges before

module wewak_step_check (
  input logic               clk,
  input logic signed [20:0] p,
  input logic [3:0]         k,
  input logic [3:0]         f,
  input logic signed [12:0] t
);

  logic [3:0]         f_stage3;
  logic signed [12:0] expected [2];
  bit                 valid [2] = '{1'b0, 1'b0};

  function automatic logic signed [12:0] step(logic signed [20:0] p, logic [3:0] k, logic [3:0] f);
    longint m = longint'(p) * longint'(4096 / (16 + int'(f)));
    longint value = m >>> (int'(k) + 8);
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    if (value > 4095) value = 4095;
    if (value < -4096) value = -4096;
    return 13'(value);
  endfunction

  always @(posedge clk) begin
    if (valid[1])
      assert (t === expected[1])
      else $error("%m: T is %0d, expected %0d", t, expected[1]);
    expected[1] = expected[0];
    valid[1] = valid[0];
    expected[0] = step(p, k, f_stage3);
    valid[0] = !$isunknown({p, k, f_stage3});
    f_stage3 = f;
  end

endmodule

// settings requests at the capture's reset and frame ends only

module wewak_settings_request_check (
  input logic clk,
  input logic rst_n,
  input logic pix_fval,
  input logic settings_request
);

  bit   asked;
  logic fval_seen;
  logic request_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asked = 1'b1;
      fval_seen = 1'b0;
      request_seen = 1'b0;
    end else begin
      if (settings_request !== request_seen) begin
        assert (asked) else $error("%m: settings request with no reset or frame end before it");
        asked = 1'b0;
      end
      if (fval_seen === 1'b1 && pix_fval === 1'b0) asked = 1'b1;
      fval_seen = pix_fval;
      request_seen = settings_request;
    end
  end

endmodule

// first flag of each frame start entry

module wewak_first_flag_check (
  input logic        clk,
  input logic        rst_n,
  input logic        pix_fval,
  input logic        fifo_halted,
  input logic        fifo_write_valid,
  input logic        fifo_write_ready,
  input logic [35:0] fifo_write_data
);

  bit   forced;
  int   starts;
  logic fval_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced = 1'b1;
      starts = 0;
      fval_seen = 1'b0;
    end else begin
      if (fifo_write_valid === 1'b1 && fifo_write_ready === 1'b1 && fifo_write_data[35:34] === 2'd1) begin
        assert (fifo_write_data[32] === (forced || starts != 1))
        else $error("%m: frame start entry with first flag %b after %0d frame starts%s", fifo_write_data[32],
                    starts, forced ? " and a reset or hold" : "");
        forced = 1'b0;
        starts = 0;
      end
      if (fifo_halted !== 1'b0) forced = 1'b1;
      if (pix_fval === 1'b1 && fval_seen === 1'b0) starts++;
      fval_seen = pix_fval;
    end
  end

endmodule

bind wewak_lane wewak_step_check u_step_check (
  .clk(datapath_clk),
  .p  (stage3_p),
  .k  (stage3_k),
  .f  (stage2_f),
  .t  (stage5_t)
);

bind wewak_capture wewak_settings_request_check u_settings_request_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .pix_fval        (pix_fval),
  .settings_request(settings_request)
);

bind wewak_capture wewak_first_flag_check u_first_flag_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .pix_fval        (pix_fval),
  .fifo_halted     (fifo_halted),
  .fifo_write_valid(fifo_write_valid),
  .fifo_write_ready(fifo_write_ready),
  .fifo_write_data (fifo_write_data)
);
