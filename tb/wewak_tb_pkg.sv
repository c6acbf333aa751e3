`timescale 1ns/1ps

package wewak_tb_pkg;

  localparam real PIX_NS = 26.04;
  localparam real REF_NS = 52.08;
  localparam real RING_NS = 100.0;
  localparam real PIX_DRIVE_NS = 4.0;
  localparam real RING_DRIVE_NS = 20.0;
  localparam real RING_SAMPLE_NS = 60.0;

  localparam int WORDS = 20;
  localparam int MAX_FRAMES = 64;

  // frame table columns, as written by model/make_cases.py
  localparam int F_N = 0;
  localparam int F_PATTERN = 1;
  localparam int F_SX = 2;
  localparam int F_SY = 3;
  localparam int F_LINES = 4;
  localparam int F_HBLANK = 5;
  localparam int F_GAP = 6;
  localparam int F_COMMIT_LINE = 7;
  localparam int F_ITERATIONS = 8;
  localparam int F_ROWS = 9;
  localparam int F_ALPHA2 = 10;
  localparam int F_ENABLES = 11;
  localparam int F_ACTION = 12;
  localparam int F_ARG = 13;
  localparam int F_EXPECT = 14;
  localparam int F_OFFSET = 15;
  localparam int F_WIDTH = 16;

  // header columns
  localparam int H_FRAMES = 0;
  localparam int H_DONE_MIN = 1;
  localparam int H_DONE_MAX = 2;
  localparam int H_OVERRUNS = 3;
  localparam int H_SOLVE_CYCLES = 4;
  localparam int H_BYTES = 5;

  // actions around a frame
  localparam int A_NONE = 0;
  localparam int A_DOUBLE_COMMIT = 1;
  localparam int A_CORE_RESET_GAP = 2;
  localparam int A_CAPTURE_RESET_GAP = 3;
  localparam int A_CORE_RESET_MID = 4;
  localparam int A_CAPTURE_RESET_MID = 5;
  localparam int A_LOCK_LOSS_MID = 6;
  localparam int A_RST_MID = 7;
  localparam int A_RST_GAP_FIRST_CYCLE = 8;
  localparam int A_CORE_RESET_FIRST_CYCLE = 9;
  localparam int A_CAPTURE_RESET_FIRST_CYCLE = 10;
  localparam int A_LOCK_LOSS_FIRST_CYCLE = 11;
  localparam int A_CUT_IN_SOLVE = 12;
  localparam int A_CUT_IN_FRAMER = 13;
  localparam int A_RST_IN_FRAMER = 14;
  localparam int A_LOCK_CUT_IN_SOLVE = 15;
  localparam int A_PLL_DIV_GAP = 16;
  localparam int A_CAPTURE_RESET_SPAN = 17;
  localparam int A_TRAILING = 18;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_FIELD = 1;
  localparam int EXPECT_CUT = 2;

  // ring configuration fields
  typedef struct packed {
    logic [3:0] reserved;
    logic [5:0] pll_div;
    logic pll_en;
    logic irq_overrun_en;
    logic irq_done_en;
    logic capture_reset;
    logic core_reset;
    logic output_en;
    logic solve_en;
    logic capture_en;
    logic [14:0] alpha2;
    logic [5:0] rows;
    logic [8:0] iterations;
  } config_t;

  typedef struct packed {
    logic [13:0] reserved;
    logic [16:0] solve_cycles;
    logic [7:0] overruns;
    logic [7:0] frames_done;
    logic pll_lock;
  } status_t;

  function automatic config_t reset_config();
    config_t c = '0;
    c.iterations = 9'd256;
    c.rows = 6'd36;
    c.alpha2 = 15'd64;
    c.capture_en = 1'b1;
    c.solve_en = 1'b1;
    c.output_en = 1'b1;
    c.pll_en = 1'b1;
    c.pll_div = 6'd6;
    return c;
  endfunction

  function automatic config_t clamp(config_t c);
    config_t out = c;
    if (c.iterations == 0) out.iterations = 9'd1;
    if (c.iterations > 256) out.iterations = 9'd256;
    if (c.rows < 3) out.rows = 6'd3;
    if (c.rows > 36) out.rows = 6'd36;
    if (c.alpha2 == 0) out.alpha2 = 15'd1;
    if (c.pll_div == 0) out.pll_div = 6'd1;
    if (c.pll_div > 6) out.pll_div = 6'd6;
    out.reserved = '0;
    return out;
  endfunction

  // sensor test patterns

  function automatic int floor_div(int a, int b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int floor_mod(int a, int b);
    int m = a % b;
    return (m < 0) ? m + b : m;
  endfunction

  function automatic int triangle(int t, int period);
    int m = floor_mod(t, period) - period / 2;
    return (m < 0) ? -m : m;
  endfunction

  function automatic logic [9:0] pixel_value(int pattern, int x, int y, int n, int sx, int sy);
    int bx = x - sx * n;
    int by = y - sy * n;
    int value;
    case (pattern)
      0: value = triangle(bx, 96) * 6 + triangle(by, 72) * 7 + triangle(bx + 2 * by, 120) * 3;
      1: value = ((floor_div(bx, 40) + floor_div(by, 32)) & 1) != 0 ? 1023 : floor_mod(bx, 7) * 9;
      default: value = (n % 2) * 800 + triangle(bx, 96) * 2 + triangle(by, 72);
    endcase
    return value[9:0];
  endfunction

endpackage
