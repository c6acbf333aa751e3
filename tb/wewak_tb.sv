`timescale 1ns/1ps

module wewak_tb;
  import wewak_tb_pkg::*;

  logic pix_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [9:0] pix_data = 10'h2aa;
  logic pix_fval = 1'b0;
  logic pix_lval = 1'b0;
  logic rst_n = 1'b1;
  logic ring_en = 1'b0;
  logic ring_in = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire flow_clk;
  wire [7:0] flow_data;
  wire flow_valid;
  wire flow_sof;
  wire ring_out;
  wire ring_irq;
  wire pll_lock;

  wewak_chip dut (
    .pix_clk(pix_clk),
    .pix_data(pix_data),
    .pix_fval(pix_fval),
    .pix_lval(pix_lval),
    .flow_clk(flow_clk),
    .flow_data(flow_data),
    .flow_valid(flow_valid),
    .flow_sof(flow_sof),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_en(ring_en),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_irq(ring_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ref_clk(ref_clk),
    .pll_lock(pll_lock)
  );

  // clocks, asynchronous to each other

  bit ref_run = 1'b1;

  initial begin
    #7.3;
    forever begin
      #(REF_NS / 2.0);
      ref_clk = ref_run ? ~ref_clk : 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #(PIX_NS / 2.0) pix_clk = ~pix_clk;
  end

  // the odd picoseconds keep ring edges off the pixel and core edges
  initial begin
    #17.013;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // run state

  string test_name;
  string cases_dir;
  logic [31:0] table_words [0:WORDS * (MAX_FRAMES + 1) - 1];
  logic [7:0] expected [0:65535];
  int frame_count;
  int errors = 0;
  config_t shadow;
  int pll_div_now = 6;
  realtime watchdog_ns;
  bit verbose;

  function automatic int tw(int k, int column);
    return int'(table_words[(k + 1) * WORDS + column]);
  endfunction

  function automatic int header(int column);
    return int'(table_words[column]);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) finish_run();
  endtask

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  initial begin
    forever begin
      #10000.0;
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // pll_lock history, for the lock bit of the status

  realtime lock_change_ns = 0.0;
  always @(posedge pll_lock or negedge pll_lock) begin
    lock_change_ns = $realtime;
    if (verbose) $display("bench: %0.1f ns pll_lock %b", $realtime, pll_lock);
  end

  // sensor

  int sensor_lines_done = 0;
  int sensor_frame = -1;
  realtime frame_start_ns [0:MAX_FRAMES - 1];
  realtime frame_end_ns [0:MAX_FRAMES - 1];
  realtime last_pixel_ns [0:MAX_FRAMES - 1];
  realtime line_end_ns = 0.0;

  task automatic pix_step();
    @(posedge pix_clk);
    #(PIX_DRIVE_NS);
  endtask

  task automatic send_frame(int k, int porch);
    int lines = tw(k, F_LINES);
    int width = tw(k, F_WIDTH);
    int hblank = tw(k, F_HBLANK);
    int n = tw(k, F_N);
    int pattern = tw(k, F_PATTERN);
    int sx = tw(k, F_SX);
    int sy = tw(k, F_SY);
    pix_step();
    pix_fval = 1'b1;
    sensor_frame = k;
    sensor_lines_done = 0;
    frame_start_ns[k] = $realtime;
    // a frame without a gap has to start while the last readout of the frame before still runs
    if (k > 0 && tw(k, F_GAP) == 0 && frame_start_ns[k] - frame_end_ns[k - 1] > 2.0 * PIX_NS)
      fail($sformatf("bench: frame %0d started %0.1f ns after frame %0d ended", k,
                     frame_start_ns[k] - frame_end_ns[k - 1], k - 1));
    repeat (porch) pix_step();
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < width; x++) begin
        pix_lval = 1'b1;
        pix_data = pixel_value(pattern, x, y, n, sx, sy);
        @(posedge pix_clk);
        #(PIX_DRIVE_NS);
      end
      last_pixel_ns[k] = $realtime - PIX_DRIVE_NS;
      pix_lval = 1'b0;
      pix_data = 10'h155;
      sensor_lines_done = y + 1;
      line_end_ns = $realtime;
      repeat (hblank) pix_step();
    end
    pix_fval = 1'b0;
    pix_data = 10'h2aa;
    frame_end_ns[k] = $realtime;
    $display("bench: frame %0d sent, %0.1f to %0.1f ns", k, frame_start_ns[k], frame_end_ns[k]);
    sensor_frame = -1;
  endtask

  task automatic wait_line(int k, int line);
    while (!(sensor_frame == k && sensor_lines_done >= line)) #100.0;
  endtask

  function automatic real line_ns(int k);
    return (tw(k, F_WIDTH) + tw(k, F_HBLANK)) * PIX_NS;
  endfunction

  // ring host

  task automatic ring_transfer(logic [47:0] write_bits, output logic [95:0] read_bits, input int shifts,
                               output bit lock_steady, output bit lock_pin);
    logic [95:0] bits = {48'd0, write_bits};
    read_bits = '0;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_en = 1'b1;
    @(posedge ring_clk);
    lock_steady = ($realtime - lock_change_ns) > 500.0;
    lock_pin = pll_lock;
    for (int i = 0; i < shifts; i++) begin
      #(RING_DRIVE_NS);
      ring_in = bits[i];
      #(RING_SAMPLE_NS - RING_DRIVE_NS);
      read_bits[i] = ring_out;
      @(posedge ring_clk);
    end
    #(RING_DRIVE_NS);
    ring_en = 1'b0;
    ring_in = 1'b0;
    @(posedge ring_clk);
    #0.001;
  endtask

  // full transfer, checking the configuration and status it reads
  task automatic commit(config_t next, output status_t status);
    logic [95:0] bits;
    bit steady;
    bit locked;
    ring_transfer(next, bits, 96, steady, locked);
    status = bits[95:48];
    if (verbose) $display("bench: %0.1f ns ring read %h, wrote %h", $realtime, bits, next);
    if ($isunknown(bits)) fail($sformatf("ring read has unknown bits: %h", bits));
    if (bits[47:0] !== shadow)
      fail($sformatf("ring read-back %h, expected committed configuration %h", bits[47:0], shadow));
    if (status.reserved !== '0) fail($sformatf("status reserved bits read %h", status.reserved));
    if (steady && status.pll_lock !== locked)
      fail($sformatf("status pll_lock %b while the pin has been %b", status.pll_lock, locked));
    shadow = clamp(next);
  endtask

  task automatic read_status(output status_t status);
    commit(shadow, status);
  endtask

  function automatic config_t with_frame_settings(config_t base, int k);
    config_t c = base;
    int enables = tw(k, F_ENABLES);
    c.iterations = tw(k, F_ITERATIONS);
    c.rows = tw(k, F_ROWS);
    c.alpha2 = tw(k, F_ALPHA2);
    c.capture_en = enables[0];
    c.solve_en = enables[1];
    c.output_en = enables[2];
    return c;
  endfunction

  function automatic bit settings_differ(int k);
    config_t wanted = clamp(with_frame_settings(shadow, k));
    return wanted != shadow;
  endfunction

  // flow receiver

  int rx_next = 0;
  int rx_frame = -1;
  int rx_count = 0;
  int fields_done = 0;
  bit allow_cut [0:MAX_FRAMES - 1];
  bit cut_done [0:MAX_FRAMES - 1];
  realtime field_end_ns [0:MAX_FRAMES - 1];

  function automatic int field_bytes(int k);
    config_t c = clamp(with_frame_settings(reset_config(), k));
    int rows = c.rows;
    return rows * 48 * 3;
  endfunction

  function automatic void advance_next();
    while (rx_next < frame_count && tw(rx_next, F_EXPECT) == EXPECT_NONE) rx_next++;
  endfunction

  task automatic end_field(string why);
    if (allow_cut[rx_frame]) begin
      $display("bench: field of frame %0d cut after %0d bytes (%s)", rx_frame, rx_count, why);
      rx_frame = -1;
    end else begin
      fail($sformatf("field of frame %0d broken after %0d of %0d bytes: %s",
                     rx_frame, rx_count, field_bytes(rx_frame), why));
      rx_frame = -1;
    end
  endtask

  bit rx_on = 1'b0;

  task automatic take_byte();
    logic [7:0] want;
    if (flow_sof === 1'b1) begin
      if (rx_frame >= 0) end_field("new sof");
      advance_next();
      while (rx_next < frame_count && cut_done[rx_next]) begin
        rx_next++;
        advance_next();
      end
      if (rx_next >= frame_count) begin
        fail("field start with no field expected");
      end else begin
        rx_frame = rx_next;
        rx_count = 0;
        rx_next++;
        advance_next();
      end
    end else if (rx_frame < 0) begin
      fail($sformatf("flow_valid without a field (data %h)", flow_data));
    end
    if (rx_frame >= 0) begin
      want = expected[tw(rx_frame, F_OFFSET) + rx_count];
      if (flow_data !== want)
        fail($sformatf("frame %0d byte %0d (point %0d) is %h, expected %h",
                       rx_frame, rx_count, rx_count / 3, flow_data, want));
      rx_count++;
      if (rx_count == field_bytes(rx_frame)) begin
        field_end_ns[rx_frame] = $realtime;
        fields_done++;
        rx_frame = -1;
      end
    end
  endtask

  always @(posedge flow_clk) begin
    if (rx_on && flow_valid === 1'b1) begin
      take_byte();
    end else if (rx_on) begin
      if (flow_check_on && $isunknown({flow_valid, flow_sof})) fail("flow_valid or flow_sof unknown");
      if (flow_sof === 1'b1) fail("flow_sof without flow_valid");
      if (rx_frame >= 0) end_field("flow_valid fell");
    end
  end

  task automatic mark_cut(int k);
    cut_done[k] = 1'b1;
    if (rx_next == k && rx_frame != k) begin
      rx_next++;
      advance_next();
    end
  endtask

  // flow port timing

  bit flow_check_on = 1'b0;
  int flow_quiet_id = 0;
  int flow_edges = 0;
  realtime flow_rise_ns = 0.0;

  function automatic real flow_period_ns();
    return 4.0 * REF_NS / pll_div_now;
  endfunction

  task automatic quiet_flow();
    flow_quiet_id++;
    flow_check_on = 1'b0;
  endtask

  task automatic resume_flow();
    int id;
    flow_quiet_id++;
    id = flow_quiet_id;
    fork
      begin
        while (pll_lock !== 1'b1) #100.0;
        repeat (8) @(posedge flow_clk);
        if (id == flow_quiet_id) begin
          flow_edges = 0;
          flow_check_on = 1'b1;
        end
      end
    join_none
  endtask

  real period;
  real high;

  always @(posedge flow_clk) begin
    if (flow_check_on && flow_edges > 0) begin
      period = $realtime - flow_rise_ns;
      if (period < 0.99 * flow_period_ns() || period > 1.01 * flow_period_ns())
        fail($sformatf("flow_clk period %0.3f ns, expected %0.3f ns", period, flow_period_ns()));
    end
    flow_rise_ns = $realtime;
    flow_edges++;
  end

  always @(negedge flow_clk) begin
    if (flow_check_on && flow_edges > 1) begin
      high = $realtime - flow_rise_ns;
      if (high < 0.49 * flow_period_ns() || high > 0.51 * flow_period_ns())
        fail($sformatf("flow_clk high for %0.3f ns of %0.3f ns", high, flow_period_ns()));
    end
  end

  // the receiver samples on the rising edge, so the outputs must hold still from the
  // falling edge until just after the next rising edge
  logic [9:0] flow_at_fall;

  always @(negedge flow_clk) flow_at_fall = {flow_data, flow_valid, flow_sof};

  always @(posedge flow_clk) begin
    #0.5;
    if (flow_check_on && flow_edges > 2) begin
      assert ({flow_data, flow_valid, flow_sof} === flow_at_fall)
      else begin
        fail($sformatf("flow outputs %h changed between the falling edge and the rising edge of flow_clk (were %h)",
                       {flow_data, flow_valid, flow_sof}, flow_at_fall));
        $error("flow output timing");
      end
    end
  end

  // flow_clk must keep running outside reset
  initial begin
    forever begin
      #1000.0;
      if (flow_check_on && ($realtime - flow_rise_ns) > 4.0 * flow_period_ns())
        fail("flow_clk stopped outside reset");
    end
  end

  // known outputs once the reset has acted
  bit ring_known_on = 1'b0;
  always @(posedge ring_clk) begin
    if (ring_known_on && $isunknown({ring_out, ring_irq, pll_lock}))
      fail($sformatf("ring_out %b ring_irq %b pll_lock %b unknown", ring_out, ring_irq, pll_lock));
    if (flow_check_on && $isunknown({flow_clk, flow_valid, flow_sof}))
      fail("flow_clk, flow_valid or flow_sof unknown");
  end

  // chip reset

  task automatic check_core_reset_pins(string why);
    if ({flow_clk, flow_valid, flow_sof, flow_data} !== 11'd0)
      fail($sformatf("flow pins clk %b valid %b sof %b data %h during %s", flow_clk, flow_valid, flow_sof,
                     flow_data, why));
  endtask

  task automatic pulse_rst_n(real low_ns);
    quiet_flow();
    ring_known_on = 1'b0;
    #0.3;
    rst_n = 1'b0;
    #(low_ns);
    check_core_reset_pins("rst_n");
    if ({ring_out, ring_irq, pll_lock} !== 3'b000)
      fail($sformatf("ring_out %b ring_irq %b pll_lock %b during rst_n", ring_out, ring_irq, pll_lock));
    @(posedge ring_clk);
    #30.0;
    rst_n = 1'b1;
    shadow = reset_config();
    pll_div_now = 6;
  endtask

  // the ring acts from the third edge after rst_n rises, so this transfer has its load edge there
  task automatic first_cycle_ring(config_t next);
    status_t status;
    @(posedge ring_clk);
    ring_known_on = 1'b1;
    commit(next, status);
  endtask

  task automatic wait_lock(real limit_ns, string what);
    realtime start = $realtime;
    while (pll_lock !== 1'b1) begin
      #20.0;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("pll_lock not high %0.0f ns after %s", limit_ns, what));
        return;
      end
    end
  endtask

  task automatic expect_lock_low(real within_ns, string what);
    realtime start = $realtime;
    while (pll_lock !== 1'b0) begin
      #10.0;
      if ($realtime - start > within_ns) begin
        fail($sformatf("pll_lock still high %0.0f ns after %s", within_ns, what));
        return;
      end
    end
  endtask

  // core and capture resets through the ring

  task automatic ring_reset_pulse(bit core, bit capture);
    config_t c;
    status_t status;
    if (core) quiet_flow();
    c = shadow;
    c.core_reset = core;
    c.capture_reset = capture;
    commit(c, status);
    #20.0;
    if (core) check_core_reset_pins("core_reset");
    c.core_reset = 1'b0;
    c.capture_reset = 1'b0;
    commit(c, status);
    if (core) resume_flow();
  endtask

  task automatic stop_ref(real stop_ns);
    quiet_flow();
    ref_run = 1'b0;
    #(stop_ns);
    ref_run = 1'b1;
  endtask

  // settings commits

  task automatic commit_settings(int k);
    config_t c;
    status_t status;
    if (tw(k, F_ACTION) == A_DOUBLE_COMMIT) begin
      c = shadow;
      c.iterations = 9'd7;
      c.rows = 6'd20;
      c.alpha2 = 15'd999;
      c.output_en = 1'b0;
      commit(c, status);
    end
    commit(with_frame_settings(shadow, k), status);
  endtask

  function automatic bit skip_generic_commit(int k);
    int action = tw(k, F_ACTION);
    if (k + 1 >= frame_count) return 1'b1;
    if (action == A_RST_IN_FRAMER || action == A_RST_MID || action == A_CORE_RESET_MID) return 1'b1;
    if (tw(k + 1, F_ACTION) == A_RST_GAP_FIRST_CYCLE) return 1'b1;
    return 1'b0;
  endfunction

  task automatic generic_commit(int k);
    int line = tw(k + 1, F_COMMIT_LINE);
    if (line < 0) line = tw(k, F_LINES) / 2;
    wait_line(k, line);
    if (settings_differ(k + 1) || tw(k + 1, F_ACTION) == A_DOUBLE_COMMIT) begin
      commit_settings(k + 1);
      if (sensor_frame != k) fail($sformatf("bench: settings of frame %0d committed after frame %0d ended", k + 1, k));
    end
  endtask

  // the core's work on a frame, estimated from its settings, for waits before a reset
  function automatic real busy_ns(int k);
    config_t c = clamp(with_frame_settings(reset_config(), k));
    real core_ns = REF_NS / pll_div_now;
    int iterations = c.iterations;
    int rows = c.rows;
    real t = 10000.0;
    if (c.solve_en) t += iterations * rows * 8 * core_ns;
    if (c.solve_en && c.output_en) t += rows * 144 * 4 * core_ns;
    return t;
  endfunction

  task automatic wait_idle(int k);
    realtime limit;
    if (k == 0) return;
    while ($realtime < frame_end_ns[k - 1] + busy_ns(k - 1)) #100.0;
    limit = $realtime + 2000000.0;
    while ((rx_frame >= 0 || rx_next < k) && $realtime < limit) #100.0;
    if (rx_frame >= 0 || rx_next < k) fail($sformatf("fields before frame %0d did not arrive", k));
  endtask

  // a ring commit that lands just after binned row 1 ends, while its points are in the FIFO
  task automatic wait_row_end_commit(int k);
    realtime target;
    wait_line(k, 15);
    target = line_end_ns + line_ns(k) + 300.0 - 9850.0;
    if (target > $realtime) #(target - $realtime);
  endtask

  // frame actions

  task automatic before_frame(int k);
    int action = tw(k, F_ACTION);
    config_t c;
    status_t status;
    case (action)
      A_CORE_RESET_GAP: begin
        wait_idle(k);
        ring_reset_pulse(1'b1, 1'b0);
      end
      A_CAPTURE_RESET_GAP: begin
        // the pulse lands during the previous frame's framer, which must go on untouched
        while (rx_frame != k - 1 && $realtime < frame_end_ns[k - 1] + busy_ns(k - 1)) #100.0;
        if (rx_frame != k - 1) fail("bench: no field in progress for the capture reset");
        ring_reset_pulse(1'b0, 1'b1);
      end
      A_PLL_DIV_GAP: begin
        wait_idle(k);
        quiet_flow();
        c = shadow;
        c.pll_div = tw(k, F_ARG);
        commit(c, status);
        expect_lock_low(400.0, "a new pll_div");
        wait_lock(5000.0, "a new pll_div");
        pll_div_now = tw(k, F_ARG);
        resume_flow();
      end
      A_CAPTURE_RESET_SPAN: begin
        c = shadow;
        c.capture_reset = 1'b1;
        commit(c, status);
      end
      default: ;
    endcase
    repeat (tw(k, F_GAP)) @(posedge pix_clk);
  endtask

  task automatic first_cycle_frame(int k);
    int action = tw(k, F_ACTION);
    config_t c;
    status_t status;
    wait_idle(k);
    repeat (tw(k, F_GAP)) @(posedge pix_clk);
    case (action)
      A_RST_GAP_FIRST_CYCLE: begin
        pulse_rst_n(1000.0);
        fork
          first_cycle_ring(clamp(with_frame_settings(shadow, k + 1)));
          begin
            @(posedge pix_clk);
            send_frame(k, 0);
          end
        join
        resume_flow();
      end
      A_CORE_RESET_FIRST_CYCLE, A_CAPTURE_RESET_FIRST_CYCLE: begin
        bit core = action == A_CORE_RESET_FIRST_CYCLE;
        if (core) quiet_flow();
        c = shadow;
        c.core_reset = core;
        c.capture_reset = !core;
        commit(c, status);
        c.core_reset = 1'b0;
        c.capture_reset = 1'b0;
        commit(c, status);
        if (core) resume_flow();
        @(posedge pix_clk);
        fork
          send_frame(k, 0);
          if (!skip_generic_commit(k)) generic_commit(k);
        join
      end
      A_LOCK_LOSS_FIRST_CYCLE: begin
        stop_ref(1000.0);
        wait_lock(5000.0, "the reference restarted");
        resume_flow();
        @(posedge pix_clk);
        fork
          send_frame(k, 0);
          if (!skip_generic_commit(k)) generic_commit(k);
        join
      end
      default: ;
    endcase
  endtask

  task automatic during_frame(int k);
    int action = tw(k, F_ACTION);
    config_t c;
    status_t status;
    case (action)
      A_CORE_RESET_MID: begin
        wait_row_end_commit(k);
        quiet_flow();
        c = shadow;
        c.core_reset = 1'b1;
        commit(c, status);
        c = with_frame_settings(shadow, k + 1);
        commit(c, status);
        c.core_reset = 1'b0;
        commit(c, status);
        resume_flow();
      end
      A_CAPTURE_RESET_MID: begin
        wait_row_end_commit(k);
        ring_reset_pulse(1'b0, 1'b1);
      end
      A_LOCK_LOSS_MID: begin
        wait_line(k, 15);
        #100.0;
        stop_ref(1000.0);
        wait_lock(5000.0, "the reference restarted");
        resume_flow();
      end
      A_RST_MID: begin
        wait_line(k, 15);
        #300.0;
        pulse_rst_n(1000.0);
        first_cycle_ring(shadow);
        resume_flow();
      end
      default: ;
    endcase
    if (!skip_generic_commit(k)) generic_commit(k);
  endtask

  task automatic after_frame(int k);
    int action = tw(k, F_ACTION);
    config_t c;
    status_t status;
    case (action)
      A_CUT_IN_SOLVE: begin
        #10000.0;
        allow_cut[k] = 1'b1;
        quiet_flow();
        c = shadow;
        c.core_reset = 1'b1;
        commit(c, status);
        mark_cut(k);
        c.core_reset = 1'b0;
        commit(c, status);
        resume_flow();
      end
      A_LOCK_CUT_IN_SOLVE: begin
        #10000.0;
        allow_cut[k] = 1'b1;
        fork
          stop_ref(1000.0);
          begin
            #300.0;
            mark_cut(k);
          end
        join
        wait_lock(5000.0, "the reference restarted");
        resume_flow();
      end
      A_CUT_IN_FRAMER: begin
        while (rx_frame != k && $realtime < frame_end_ns[k] + busy_ns(k)) #10.0;
        if (rx_frame != k) fail($sformatf("bench: field of frame %0d never started", k));
        allow_cut[k] = 1'b1;
        quiet_flow();
        c = shadow;
        c.core_reset = 1'b1;
        commit(c, status);
        mark_cut(k);
        c.core_reset = 1'b0;
        commit(c, status);
        resume_flow();
      end
      A_RST_IN_FRAMER: begin
        while (!(rx_frame == k && rx_count >= 100) && $realtime < frame_end_ns[k] + busy_ns(k)) #10.0;
        if (rx_frame != k) fail($sformatf("bench: field of frame %0d never started", k));
        allow_cut[k] = 1'b1;
        pulse_rst_n(1000.0);
        mark_cut(k);
        first_cycle_ring(shadow);
        resume_flow();
      end
      A_CAPTURE_RESET_SPAN: begin
        c = shadow;
        c.capture_reset = 1'b0;
        commit(c, status);
      end
      default: ;
    endcase
    test_after_frame(k);
  endtask

  function automatic bit first_cycle_action(int action);
    return action == A_RST_GAP_FIRST_CYCLE || action == A_CORE_RESET_FIRST_CYCLE ||
           action == A_CAPTURE_RESET_FIRST_CYCLE || action == A_LOCK_LOSS_FIRST_CYCLE;
  endfunction

  task automatic run_frames();
    for (int k = 0; k < frame_count; k++) begin
      if (tw(k, F_ACTION) == A_TRAILING) begin
        // the sensor goes on with this frame while the run ends
        fork
          begin
            repeat (tw(k, F_GAP)) @(posedge pix_clk);
            send_frame(k, 4);
          end
        join_none
        break;
      end
      if (first_cycle_action(tw(k, F_ACTION))) begin
        first_cycle_frame(k);
      end else begin
        before_frame(k);
        fork
          send_frame(k, 4);
          during_frame(k);
        join
      end
      after_frame(k);
    end
  endtask

  // the first frame's settings reach the pixel domain when its reset ends
  task automatic load_first_settings();
    config_t c = with_frame_settings(shadow, 0);
    status_t status;
    if (clamp(c) == shadow) return;
    c.capture_reset = 1'b1;
    commit(c, status);
    c.capture_reset = 1'b0;
    commit(c, status);
    #5000.0;
  endtask

  task automatic final_checks();
    status_t status;
    realtime limit = $realtime + 3000000.0;
    while ((rx_frame >= 0 || rx_next < frame_count) && $realtime < limit) begin
      #1000.0;
      advance_next();
    end
    if (rx_frame >= 0 || rx_next < frame_count)
      fail($sformatf("only %0d fields arrived; waiting for frame %0d", fields_done, rx_next));
    #20000.0;
    read_status(status);
    read_status(status);
    if (status.frames_done < header(H_DONE_MIN) || status.frames_done > header(H_DONE_MAX))
      fail($sformatf("frames_done %0d, expected %0d to %0d", status.frames_done,
                     header(H_DONE_MIN), header(H_DONE_MAX)));
    if (status.overruns != header(H_OVERRUNS))
      fail($sformatf("overruns %0d, expected %0d", status.overruns, header(H_OVERRUNS)));
    if (status.solve_cycles != header(H_SOLVE_CYCLES))
      fail($sformatf("solve_cycles %0d, expected %0d", status.solve_cycles, header(H_SOLVE_CYCLES)));
    if (test_name == "workload") workload_figures(status);
  endtask

  // run-specific steps

  task automatic workload_figures(status_t status);
    int last = 0;
    for (int k = 0; k < frame_count; k++)
      if (tw(k, F_EXPECT) != EXPECT_NONE) last = k;
    $display("FIGURE solve_cycles %0d", status.solve_cycles);
    $display("FIGURE latency_ns %0d", $rtoi(field_end_ns[last] - last_pixel_ns[last]));
    $display("FIGURE idle_start_ns %0d", $rtoi(frame_start_ns[last] + 100000.0));
    $display("FIGURE idle_end_ns %0d", $rtoi(last_pixel_ns[last] - 50000.0));
    $display("FIGURE solve_start_ns %0d", $rtoi(last_pixel_ns[last] + 20000.0));
    $display("FIGURE solve_end_ns %0d", $rtoi(last_pixel_ns[last] + 600000.0));
  endtask

  task automatic ring_checks();
    config_t c;
    config_t previous;
    status_t status;
    logic [95:0] bits;
    bit steady;
    bit locked;

    // every field at both ends of its range
    c = shadow;
    c.iterations = 9'd0;
    c.rows = 6'd0;
    c.alpha2 = 15'd0;
    c.reserved = 4'hf;
    c.irq_done_en = 1'b1;
    commit(c, status);
    c.iterations = 9'd511;
    c.rows = 6'd63;
    c.alpha2 = 15'd32767;
    c.capture_en = 1'b0;
    c.solve_en = 1'b0;
    c.output_en = 1'b0;
    c.irq_done_en = 1'b0;
    c.irq_overrun_en = 1'b1;
    commit(c, status);
    c.iterations = 9'd300;
    c.rows = 6'd2;
    c.alpha2 = 15'd12345;
    commit(c, status);
    c.iterations = 9'd257;
    c.rows = 6'd37;
    c.capture_en = 1'b1;
    c.solve_en = 1'b1;
    c.output_en = 1'b1;
    commit(c, status);
    quiet_flow();
    c.core_reset = 1'b1;
    c.capture_reset = 1'b1;
    commit(c, status);
    c.core_reset = 1'b0;
    c.capture_reset = 1'b0;
    commit(c, status);
    resume_flow();

    // a transfer without shifts commits what it loaded
    ring_transfer(shadow, bits, 0, steady, locked);
    read_status(status);

    // two shifts move the ring by two bits, status bits included
    previous = shadow;
    quiet_flow();
    ring_transfer('0, bits, 2, steady, locked);
    c = {status.frames_done[0], status.pll_lock, previous[47:2]};
    shadow = clamp(c);
    #1000.0;
    wait_lock(5000.0, "a two-shift transfer");
    pll_div_now = shadow.pll_div;
    c = reset_config();
    commit(c, status);
    wait_lock(6000.0, "restoring the reset configuration");
    pll_div_now = 6;
    resume_flow();
    #2000.0;

    // a transfer while rst_n is low is not taken
    c = reset_config();
    c.iterations = 9'd5;
    c.rows = 6'd10;
    c.pll_en = 1'b0;
    fork
      pulse_rst_n(12000.0);
      begin
        #200.0;
        ring_transfer(c, bits, 96, steady, locked);
      end
    join
    first_cycle_ring(shadow);
    wait_lock(6000.0, "the chip reset");
    resume_flow();
    read_status(status);

    c = shadow;
    c.irq_done_en = 1'b1;
    commit(c, status);
    if (ring_irq !== 1'b0) fail("ring_irq high with no frame done");
  endtask

  // At divider 1 the core takes a FIFO entry in about every other pixel cycle,
  // so the readout of a binned row fills the FIFO. Frame B begins and ends while
  // the end entry of frame A waits behind the readout, so its start entry is
  // never sent, and frame C starts before the FIFO has room again.
  task automatic fifo_full_frames();
    pix_step();
    pix_fval = 1'b1;
    repeat (2) pix_step();
    for (int y = 0; y < 8; y++) begin
      pix_lval = 1'b1;
      repeat (8) pix_step();
      pix_lval = 1'b0;
      pix_step();
    end
    pix_fval = 1'b0;
    repeat (2) pix_step();
    pix_fval = 1'b1;
    repeat (2) pix_step();
    pix_fval = 1'b0;
    repeat (2) pix_step();
    pix_fval = 1'b1;
    repeat (200) pix_step();
    pix_fval = 1'b0;
    #5000.0;
  endtask

  task automatic pll_checks();
    config_t c;
    status_t status;
    logic [95:0] bits;
    bit steady;
    bit locked;

    quiet_flow();
    c = shadow;
    c.pll_div = 6'd5;
    commit(c, status);
    expect_lock_low(400.0, "pll_div 5");
    wait_lock(5000.0, "pll_div 5");
    pll_div_now = 5;
    resume_flow();
    #3000.0;

    quiet_flow();
    c.pll_en = 1'b0;
    c.pll_div = 6'd3;
    commit(c, status);
    expect_lock_low(400.0, "pll_en 0");
    #10000.0;
    if (pll_lock !== 1'b0) fail("pll_lock high with pll_en 0");
    c.pll_en = 1'b1;
    commit(c, status);
    wait_lock(5000.0, "pll_en 1");
    pll_div_now = 3;
    resume_flow();
    #3000.0;

    quiet_flow();
    c.pll_div = 6'd0;
    commit(c, status);
    expect_lock_low(400.0, "pll_div 0");
    wait_lock(5000.0, "pll_div 0");
    pll_div_now = 1;
    resume_flow();
    #3000.0;
    fifo_full_frames();

    quiet_flow();
    c.pll_div = 6'd63;
    commit(c, status);
    expect_lock_low(400.0, "pll_div 63");
    wait_lock(5000.0, "pll_div 63");
    pll_div_now = 6;

    // a transfer right behind a divider change, while the ring orders EN and DIV
    c.pll_div = 6'd4;
    commit(c, status);
    ring_transfer(shadow, bits, 0, steady, locked);
    wait_lock(5000.0, "pll_div 4");
    pll_div_now = 4;
    resume_flow();
    #3000.0;
    quiet_flow();
    c.pll_div = 6'd6;
    commit(c, status);
    ring_transfer(shadow, bits, 0, steady, locked);
    wait_lock(5000.0, "pll_div 6");
    pll_div_now = 6;
    read_status(status);

    // test mode holds EN low while ref_clk runs the ring; test_mode changes only under rst_n
    quiet_flow();
    ring_known_on = 1'b0;
    rst_n = 1'b0;
    #500.0;
    test_mode = 1'b1;
    #500.0;
    rst_n = 1'b1;

    // In test mode rst_n reaches the flip-flops without the synchronizers, so a
    // pulse between two ref_clk edges resets the capture while pix_fval stays high.
    #2000.0;
    @(posedge ref_clk);
    #(PIX_DRIVE_NS);
    pix_fval = 1'b1;
    #2000.0;
    @(posedge ref_clk);
    #10.0;
    rst_n = 1'b0;
    #5.0;
    rst_n = 1'b1;
    #2000.0;
    pix_fval = 1'b0;
    #4000.0;
    if (pll_lock !== 1'b0) fail("pll_lock high in test mode");
    rst_n = 1'b0;
    #500.0;
    test_mode = 1'b0;
    pulse_rst_n(500.0);
    first_cycle_ring(shadow);
    wait_lock(6000.0, "leaving test mode");
    resume_flow();
    #3000.0;
    read_status(status);

    // warm reset while the PLL runs at divider 4
    quiet_flow();
    c = shadow;
    c.pll_div = 6'd4;
    commit(c, status);
    expect_lock_low(400.0, "pll_div 4 before rst_n");
    wait_lock(5000.0, "pll_div 4 before rst_n");
    pll_div_now = 4;
    resume_flow();
    #3000.0;
    if (flow_edges < 20) fail($sformatf("flow_clk checked for %0d edges at pll_div 4", flow_edges));

    // DIV keeps 4 through rst_n and may take 6 only while EN is low, which the PLL model checks
    pulse_rst_n(1000.0);
    first_cycle_ring(shadow);
    wait_lock(6000.0, "rst_n at pll_div 4");
    resume_flow();
    #3000.0;
    if (flow_edges < 20) fail($sformatf("flow_clk checked for %0d edges after rst_n at pll_div 4", flow_edges));
    read_status(status);
  endtask

  task automatic test_after_frame(int k);
    config_t c;
    status_t status;
    if (test_name == "ring" && k >= 1) begin
      if (ring_irq !== 1'b0) fail("ring_irq high before the frame was done");
      while (rx_frame >= 0 || rx_next <= k) #100.0;
      #2000.0;
      if (ring_irq !== 1'b1) fail($sformatf("ring_irq low after frame %0d was done", k));
      read_status(status);
      #300.0;
      if (ring_irq !== 1'b0) fail("ring_irq still high after a ring load");
      if (status.frames_done != k) fail($sformatf("frames_done %0d after frame %0d", status.frames_done, k));
      if (status.solve_cycles != tw(k, F_ITERATIONS) * 3 * 8)
        fail($sformatf("solve_cycles %0d after frame %0d", status.solve_cycles, k));
      if (k == 2) begin
        c = shadow;
        c.irq_done_en = 1'b0;
        commit(c, status);
      end
    end
    if (test_name == "overrun" && k == 2) begin
      if (ring_irq !== 1'b0) fail("ring_irq high before the overrun");
      #3000.0;
      if (ring_irq !== 1'b1) fail("ring_irq low after an overrun");
      read_status(status);
      if (status.overruns != 1) fail($sformatf("overruns %0d after the dropped frame", status.overruns));
      #300.0;
      if (ring_irq !== 1'b0) fail("ring_irq still high after a ring load");
    end
  endtask

  task automatic test_before_frames();
    config_t c;
    status_t status;
    if (test_name == "ring") ring_checks();
    if (test_name == "pll") pll_checks();
    if (test_name == "overrun") begin
      c = shadow;
      c.irq_overrun_en = 1'b1;
      commit(c, status);
    end
  endtask

  // main sequence

  initial begin
    string frames_file;
    string bytes_file;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    frames_file = {cases_dir, "/", test_name, ".frames.hex"};
    bytes_file = {cases_dir, "/", test_name, ".bytes.hex"};
    for (int i = 0; i < WORDS * (MAX_FRAMES + 1); i++) table_words[i] = 'x;
    $readmemh(frames_file, table_words);
    $readmemh(bytes_file, expected);
    if ($isunknown(table_words[0])) begin
      $display("BENCH FAIL: no frame table %s for run %s", frames_file, test_name);
      $finish;
    end
    frame_count = header(H_FRAMES);
    watchdog_ns = 2.0e6;
    for (int k = 0; k < frame_count; k++)
      watchdog_ns += (tw(k, F_GAP) + tw(k, F_LINES) * (tw(k, F_WIDTH) + tw(k, F_HBLANK))) * PIX_NS + 100000.0;
    for (int k = 0; k < MAX_FRAMES; k++) begin
      allow_cut[k] = 1'b0;
      cut_done[k] = 1'b0;
    end
    $display("bench: run %s, %0d frames, %0d expected bytes", test_name, frame_count, header(H_BYTES));

    shadow = reset_config();
    pulse_rst_n(1000.0);
    rx_on = 1'b1;
    first_cycle_ring(reset_config());
    wait_lock(10000.0, "the chip reset");
    resume_flow();

    test_before_frames();
    load_first_settings();
    run_frames();
    final_checks();
    finish_run();
  end

endmodule
