module wewak_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_en,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        ring_irq,
  input  logic        pll_lock,
  output logic        pll_enable,
  output logic [5:0]  pll_divider,
  output logic        core_reset,
  output logic        capture_reset,
  input  logic        settings_request,
  output logic        settings_answer,
  output logic [32:0] settings_hold,
  input  logic        core_running,
  output logic        status_request,
  input  logic        status_answer,
  input  logic [32:0] status_hold
);

  // committed configuration
  logic [8:0]  iterations;
  logic [5:0]  rows;
  logic [14:0] alpha2;
  logic        capture_en;
  logic        solve_en;
  logic        output_en;
  logic        irq_done_en;
  logic        irq_overrun_en;
  logic        pll_en;
  logic [2:0]  pll_div;

  logic [47:0] config_word;

  assign config_word = {
    4'd0,
    3'd0,
    pll_div,
    pll_en,
    irq_overrun_en,
    irq_done_en,
    capture_reset,
    core_reset,
    output_en,
    solve_en,
    capture_en,
    alpha2,
    rows,
    iterations
  };

  // transfer framing
  logic [95:0] shifter;
  logic        transfer;
  logic        load;
  logic        commit;

  assign load   = ring_en & ~transfer;
  assign commit = ~ring_en & transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer <= 1'b0;
    end else begin
      transfer <= ring_en;
    end
  end

  // status as seen by the ring
  logic        lock_sync;
  logic [32:0] status;
  logic [47:0] status_word;

  wewak_sync u_lock_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pll_lock),
    .q    (lock_sync)
  );

  assign status_word = {14'd0, status, lock_sync};

  // shift register
  logic started;
  logic shifter_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // The gate also opens until the ring has started. A reset that is low
  // from power-up has no edge, and only a clock edge then clears ring_out
  // in simulation.
  wewak_clock_gate u_shifter_gate (
    .clk      (clk),
    .enable   (ring_en | ~started),
    .scan_en  (scan_en),
    .gated_clk(shifter_clk)
  );

  always_ff @(posedge shifter_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifter <= '0;
    end else if (load) begin
      shifter <= {status_word, config_word};
    end else begin
      shifter <= {ring_in, shifter[95:1]};
    end
  end

  assign ring_out = shifter[0];

  // clamping
  logic [8:0]  new_iterations;
  logic [5:0]  new_rows;
  logic [14:0] new_alpha2;
  logic [5:0]  new_pll_div;

  always_comb begin
    new_iterations = shifter[8:0];
    if (new_iterations == 9'd0) begin
      new_iterations = 9'd1;
    end else if (new_iterations > 9'd256) begin
      new_iterations = 9'd256;
    end
  end

  always_comb begin
    new_rows = shifter[14:9];
    if (new_rows < 6'd3) begin
      new_rows = 6'd3;
    end else if (new_rows > 6'd36) begin
      new_rows = 6'd36;
    end
  end

  always_comb begin
    new_alpha2 = shifter[29:15];
    if (new_alpha2 == 15'd0) begin
      new_alpha2 = 15'd1;
    end
  end

  always_comb begin
    new_pll_div = shifter[43:38];
    if (new_pll_div == 6'd0) begin
      new_pll_div = 6'd1;
    end else if (new_pll_div > 6'd6) begin
      new_pll_div = 6'd6;
    end
  end

  // commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations     <= 9'd256;
      rows           <= 6'd36;
      alpha2         <= 15'd64;
      capture_en     <= 1'b1;
      solve_en       <= 1'b1;
      output_en      <= 1'b1;
      core_reset     <= 1'b0;
      capture_reset  <= 1'b0;
      irq_done_en    <= 1'b0;
      irq_overrun_en <= 1'b0;
      pll_en         <= 1'b1;
      pll_div        <= 3'd6;
    end else if (commit) begin
      iterations     <= new_iterations;
      rows           <= new_rows;
      alpha2         <= new_alpha2;
      capture_en     <= shifter[30];
      solve_en       <= shifter[31];
      output_en      <= shifter[32];
      core_reset     <= shifter[33];
      capture_reset  <= shifter[34];
      irq_done_en    <= shifter[35];
      irq_overrun_en <= shifter[36];
      pll_en         <= shifter[37];
      pll_div        <= new_pll_div[2:0];
    end
  end

  // PLL enable and divider
  logic       enable;
  logic       divider_loaded;
  logic       divider_load;
  logic [2:0] divider;

  // nothing loads the divider while the ring is in reset, because EN
  // falls there at any moment and the divider must wait an edge after it
  assign divider_load = started & ~enable & pll_en & ~test_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      divider_loaded <= 1'b0;
    end else if (test_mode) begin
      enable <= 1'b0;
    end else if (enable) begin
      if (!pll_en || pll_div != divider) begin
        enable <= 1'b0;
      end
    end else if (divider_load) begin
      enable         <= divider_loaded & (divider == pll_div);
      divider_loaded <= 1'b1;
    end
  end

  // The divider has no reset, so that a chip reset never moves it while
  // the PLL runs.
  always_ff @(posedge clk) begin
    if (divider_load) begin
      divider <= pll_div;
    end
  end

  assign pll_enable  = enable & ~test_mode;
  assign pll_divider = {3'd0, divider};

  // frame settings for the pixel domain
  logic settings_request_sync;

  wewak_sync u_settings_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (settings_request),
    .q    (settings_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_answer <= 1'b0;
      settings_hold   <= {3'b111, 15'd64, 6'd36, 9'd256};
    end else if (settings_request_sync != settings_answer) begin
      settings_answer <= settings_request_sync;
      settings_hold   <= config_word[32:0];
    end
  end

  // status from the core domain
  logic core_running_sync;
  logic status_answer_sync;
  logic status_answer_seen;
  logic status_update;

  wewak_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({core_running, status_answer}),
    .q    ({core_running_sync, status_answer_sync})
  );

  assign status_update = core_running_sync & (status_answer_sync != status_answer_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request     <= 1'b0;
      status_answer_seen <= 1'b0;
      status             <= '0;
    end else if (!core_running_sync) begin
      status_request     <= 1'b0;
      status_answer_seen <= 1'b0;
      status             <= '0;
    end else if (status_update) begin
      status_answer_seen <= status_answer_sync;
      status             <= status_hold;
    end else if (status_request == status_answer_seen) begin
      status_request <= ~status_request;
    end
  end

  // interrupt
  logic frame_done;
  logic overrun;
  logic done_pending;
  logic overrun_pending;
  logic done_pending_next;
  logic overrun_pending_next;
  logic irq_done_en_next;
  logic irq_overrun_en_next;

  assign frame_done = status_update & (status_hold[7:0] != status[7:0]);
  assign overrun    = status_update & (status_hold[15:8] != status[15:8]);

  assign done_pending_next    = frame_done | (done_pending & ~load);
  assign overrun_pending_next = overrun | (overrun_pending & ~load);
  assign irq_done_en_next     = commit ? shifter[35] : irq_done_en;
  assign irq_overrun_en_next  = commit ? shifter[36] : irq_overrun_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending    <= 1'b0;
      overrun_pending <= 1'b0;
      ring_irq        <= 1'b0;
    end else begin
      done_pending    <= done_pending_next;
      overrun_pending <= overrun_pending_next;
      ring_irq        <= (irq_done_en_next & done_pending_next) | (irq_overrun_en_next & overrun_pending_next);
    end
  end

endmodule
