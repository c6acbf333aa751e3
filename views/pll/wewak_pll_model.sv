module wewak_pll (
  input  logic       REF,
  input  logic       EN,
  input  logic [5:0] DIV,
  output logic       CLK,
  output logic       LOCK
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real LOCK_PERIODS = 64.0;

  realtime ref_last;
  realtime ref_period;
  realtime settle_start;
  realtime enable_fell;
  int      ref_edges;
  logic    oscillator;

  initial begin
    ref_last     = 0.0;
    ref_period   = 0.0;
    settle_start = 0.0;
    enable_fell  = -1.0;
    ref_edges    = 0;
    oscillator   = 1'b0;
    LOCK         = 1'b0;
  end

  // reference period from the last two rising edges, then the lock
  // on the first edge at least 64 steady periods after EN rose
  always @(posedge REF) begin
    if (ref_edges > 0) begin
      ref_period = $realtime - ref_last;
    end
    ref_last = $realtime;
    if (ref_edges < 2) begin
      ref_edges = ref_edges + 1;
      settle_start = $realtime;
    end else if (EN === 1'b1 && $realtime - settle_start >= (LOCK_PERIODS - 0.01) * ref_period) begin
      LOCK = 1'b1;
    end
  end

  always @(posedge EN) begin
    settle_start = $realtime;
  end

  always @(negedge EN) begin
    enable_fell = $realtime;
    LOCK        = 1'b0;
  end

  // a change in the same instant as EN falls is a race, and flagged too;
  // the power-up value at time 0 is not a change
  always @(DIV) begin
    if ($realtime > 0.0 && (EN === 1'b1 || $realtime == enable_fell)) begin
      $error("wewak_pll: DIV changed to %0d while EN is high", DIV);
    end
    settle_start = $realtime;
    LOCK         = 1'b0;
  end

  // A reference that stops for more than two periods drops the lock and
  // stops the output until two new edges give its period again.
  always begin
    if (ref_edges >= 2) begin
      #(ref_period / 8.0);
      if ($realtime - ref_last > 2.0 * ref_period) begin
        ref_edges = 0;
        LOCK      = 1'b0;
      end
    end else begin
      @(posedge REF);
    end
  end

  // output clock at DIV times the reference while EN is high
  always begin
    if (EN === 1'b1 && ref_edges >= 2 && DIV != 6'd0 && !$isunknown(DIV)) begin
      oscillator = 1'b1;
      #(ref_period / (2.0 * DIV));
      oscillator = 1'b0;
      #(ref_period / (2.0 * DIV));
    end else begin
      oscillator = 1'b0;
      @(EN or DIV or ref_edges);
    end
  end

  assign CLK = oscillator & (EN === 1'b1);

endmodule
