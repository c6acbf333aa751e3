module wewak_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  pix_data,
  input  logic        pix_fval,
  input  logic        pix_lval,
  output logic        settings_request,
  input  logic        settings_answer,
  input  logic [32:0] settings_hold,
  output logic        fifo_write_valid,
  output logic [35:0] fifo_write_data,
  input  logic        fifo_write_ready,
  input  logic        fifo_halted
);

  localparam int COLUMNS = 48;
  localparam int LINE_PIXELS = 384;

  // input registers
  logic [9:0] in_data;
  logic       in_fval;
  logic       in_lval;
  logic       fval_last;
  logic       take_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data   <= '0;
      in_fval   <= 1'b0;
      in_lval   <= 1'b0;
      fval_last <= 1'b0;
      take_last <= 1'b0;
    end else begin
      in_data   <= pix_data;
      in_fval   <= pix_fval;
      in_lval   <= pix_lval;
      fval_last <= in_fval;
      take_last <= in_fval & in_lval;
    end
  end

  logic take;
  logic frame_start;
  logic frame_end;
  logic line_end;

  assign take        = in_fval & in_lval;
  assign frame_start = in_fval & ~fval_last;
  assign frame_end   = ~in_fval & fval_last;
  assign line_end    = take_last & ~take;

  // settings copy from the ring domain
  logic        answer_sync;
  logic        settings_want;
  logic        settings_pending;
  logic        settings_issue;
  logic        settings_arrived;
  logic        settings_valid;
  logic [32:0] settings;

  wewak_sync u_answer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (settings_answer),
    .q    (answer_sync)
  );

  assign settings_arrived = settings_pending & (answer_sync == settings_request);
  assign settings_issue   = ~settings_pending & settings_want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_request <= 1'b0;
      settings_pending <= 1'b0;
      settings_want    <= 1'b1;
      settings_valid   <= 1'b0;
      settings         <= {3'b111, 15'd64, 6'd36, 9'd256};
    end else begin
      settings_want <= frame_end | (settings_want & ~settings_issue);
      if (settings_arrived) begin
        settings_pending <= 1'b0;
        settings_valid   <= 1'b1;
        settings         <= settings_hold;
      end else if (settings_issue) begin
        settings_request <= ~settings_request;
        settings_pending <= 1'b1;
      end
    end
  end

  logic [8:0]  settings_iterations;
  logic [5:0]  settings_rows;
  logic [14:0] settings_alpha2;
  logic        settings_capture_en;
  logic        settings_solve_en;
  logic        settings_output_en;

  assign settings_iterations = settings[8:0];
  assign settings_rows       = settings[14:9];
  assign settings_alpha2     = settings[29:15];
  assign settings_capture_en = settings[30];
  assign settings_solve_en   = settings[31];
  assign settings_output_en  = settings[32];

  // frame and line tracking
  logic       capture_ok;
  logic       capturing;
  logic [5:0] frame_rows;
  logic [8:0] line;
  logic [8:0] pixel;
  logic       capture_now;
  logic [5:0] row_now;
  logic [5:0] rows_now;

  assign capture_ok  = settings_valid & settings_capture_en & ~fifo_halted;
  assign capture_now = frame_start ? capture_ok : capturing & ~fifo_halted;
  assign row_now     = frame_start ? 6'd0 : line[8:3];
  assign rows_now    = frame_start ? settings_rows : frame_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= 9'd0;
    end else if (!take) begin
      pixel <= 9'd0;
    end else if (pixel != 9'(LINE_PIXELS)) begin
      pixel <= pixel + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= 9'd0;
    end else if (frame_start) begin
      line <= 9'd0;
    end else if (line_end && line != 9'h1ff) begin
      line <= line + 9'd1;
    end
  end

  // pixel stage
  logic       sum_valid;
  logic [5:0] sum_column;
  logic [9:0] sum_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      sum_column <= 6'd0;
      sum_pixel  <= 10'd0;
    end else begin
      sum_valid <= take & (pixel < 9'(LINE_PIXELS)) & capture_now & (row_now < rows_now);
      if (take && pixel < 9'(LINE_PIXELS)) begin
        sum_column <= pixel[8:3];
        sum_pixel  <= in_data;
      end
    end
  end

  // readout of a finished binned row
  logic       row_done;
  logic       readout_start;
  logic       readout;
  logic [5:0] readout_column;
  logic [5:0] readout_row;
  logic       readout_last;
  logic       start_pending;
  logic       end_pending;

  assign row_done      = line_end & capturing & ~fifo_halted & (line[2:0] == 3'd7) & (line[8:3] < frame_rows);
  assign readout_start = row_done & ~start_pending & ~readout;
  assign readout_last  = readout & (readout_column == 6'(COLUMNS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout        <= 1'b0;
      readout_column <= 6'd0;
      readout_row    <= 6'd0;
    end else if (fifo_halted) begin
      readout <= 1'b0;
    end else if (readout_start) begin
      readout        <= 1'b1;
      readout_column <= 6'd0;
      readout_row    <= line[8:3];
    end else if (readout_last) begin
      readout <= 1'b0;
    end else if (readout) begin
      readout_column <= readout_column + 6'd1;
    end
  end

  // column accumulators, each behind its own clock gate
  logic        clear_all;
  logic [15:0] column_sum [64];
  logic        column_fresh [64];
  logic [15:0] sum_base;
  logic [15:0] sum;

  assign sum_base = (column_fresh[sum_column] | clear_all) ? 16'd0 : column_sum[sum_column];
  assign sum      = sum_base + {6'd0, sum_pixel};

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic        summed;
    logic        read;
    logic        cleared;
    logic        column_clk;
    logic [15:0] sum_q;
    logic        fresh_q;

    assign summed = sum_valid & (sum_column == 6'(c));
    assign read   = readout & (readout_column == 6'(c));

    // a column still waiting in the readout keeps its sum through a clear
    assign cleared = clear_all & ~(readout & (readout_column <= 6'(c)));

    wewak_clock_gate u_gate (
      .clk      (clk),
      .enable   (summed | read | cleared),
      .scan_en  (scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q   <= 16'd0;
        fresh_q <= 1'b1;
      end else begin
        sum_q   <= sum;
        fresh_q <= ~summed;
      end
    end

    assign column_sum[c]   = sum_q;
    assign column_fresh[c] = fresh_q;
  end

  // the column index never passes 47; the spare entries only keep the muxes defined
  for (genvar c = COLUMNS; c < 64; c++) begin : g_spare
    assign column_sum[c]   = 16'd0;
    assign column_fresh[c] = 1'b1;
  end

  logic [7:0] readout_value;

  assign readout_value = column_fresh[readout_column] ? 8'd0 : column_sum[readout_column][15:8];

  // FIFO entries
  logic        send_end;
  logic        send_start;
  logic        fire;
  logic        point_lost;
  logic        start_unsent;
  logic        row_counted;
  logic        row_lost;
  logic        restart;
  logic        frame_complete;
  logic [8:0]  frame_iterations;
  logic [14:0] frame_alpha2;
  logic        frame_solve_en;
  logic        frame_output_en;
  logic [5:0]  rows_sent;
  logic        lost;
  logic [5:0]  end_rows;
  logic [5:0]  end_rows_sent;
  logic        end_lost;

  assign send_end   = end_pending & ~readout;
  assign send_start = start_pending & ~end_pending & ~readout;

  assign fifo_write_valid = readout | send_end | send_start;
  assign fire             = fifo_write_valid & fifo_write_ready;
  assign point_lost       = readout & ~fifo_write_ready;
  assign start_unsent     = start_pending & ~(send_start & fire);
  assign frame_complete   = (end_rows_sent == end_rows) & ~end_lost;

  // while an end entry waits, the running readout is that frame's last row
  assign row_counted = readout_last & ~end_pending;
  assign row_lost    = (point_lost & ~end_pending) | (row_done & ~readout_start);

  always_comb begin
    if (readout) begin
      fifo_write_data = {2'd2, 14'd0, readout_row, readout_column, readout_value};
    end else if (send_end) begin
      fifo_write_data = {2'd3, 33'd0, frame_complete};
    end else begin
      fifo_write_data = {2'd1, 1'b0, restart, frame_output_en, frame_solve_en, frame_alpha2, frame_rows, frame_iterations};
    end
  end

  // frame start; a frame that is open when the FIFO is held is given up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing        <= 1'b0;
      clear_all        <= 1'b0;
      restart          <= 1'b1;
      start_pending    <= 1'b0;
      frame_rows       <= 6'd36;
      frame_iterations <= 9'd256;
      frame_alpha2     <= 15'd64;
      frame_solve_en   <= 1'b1;
      frame_output_en  <= 1'b1;
    end else if (fifo_halted) begin
      capturing     <= 1'b0;
      clear_all     <= 1'b0;
      restart       <= 1'b1;
      start_pending <= 1'b0;
    end else begin
      clear_all <= frame_start & capture_ok;
      if (frame_start) begin
        capturing        <= capture_ok;
        start_pending    <= capture_ok;
        frame_rows       <= settings_rows;
        frame_iterations <= settings_iterations;
        frame_alpha2     <= settings_alpha2;
        frame_solve_en   <= settings_solve_en;
        frame_output_en  <= settings_output_en;
        if (!capture_ok) begin
          restart <= 1'b1;
        end
      end else if (frame_end && start_unsent) begin
        capturing     <= 1'b0;
        start_pending <= 1'b0;
        restart       <= 1'b1;
      end else if (frame_end) begin
        capturing <= 1'b0;
      end else if (send_start && fire) begin
        start_pending <= 1'b0;
        restart       <= 1'b0;
      end
    end
  end

  // rows of the open frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_sent <= 6'd0;
      lost      <= 1'b0;
    end else if (frame_start) begin
      rows_sent <= 6'd0;
      lost      <= 1'b0;
    end else begin
      if (row_counted) begin
        rows_sent <= rows_sent + 6'd1;
      end
      if (row_lost) begin
        lost <= 1'b1;
      end
    end
  end

  // frame end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending   <= 1'b0;
      end_rows      <= 6'd36;
      end_rows_sent <= 6'd0;
      end_lost      <= 1'b0;
    end else if (fifo_halted) begin
      end_pending <= 1'b0;
    end else if (frame_end && capturing && !start_unsent) begin
      end_pending   <= 1'b1;
      end_rows      <= frame_rows;
      end_rows_sent <= rows_sent + {5'd0, row_counted};
      end_lost      <= lost | row_lost;
    end else if (end_pending) begin
      if (send_end && fire) begin
        end_pending <= 1'b0;
      end
      if (readout_last) begin
        end_rows_sent <= end_rows_sent + 6'd1;
      end
      if (point_lost) begin
        end_lost <= 1'b1;
      end
    end
  end

endmodule
