module wewak_sequencer #(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              fifo_valid,
  input  logic [35:0]       fifo_data,
  output logic              fifo_pop,

  output logic [7:0]        frames_done,
  output logic [7:0]        overruns,
  output logic [16:0]       solve_cycles,

  output logic              datapath_enable,
  output logic              clear_mode,
  output logic              gradient_mode,
  output logic [14:0]       alpha2,

  output logic              flow_read,
  output logic [8:0]        flow_read_address,
  output logic              flow_write,
  output logic [8:0]        flow_write_address,

  output logic              gradient_read,
  output logic              record_write,
  output logic [LANES-1:0]  capture_write,
  output logic              capture_high,
  output logic [7:0]        capture_pixel,
  output logic [8:0]        gradient_address,

  output logic              odd,
  output logic              top_row,
  output logic              bottom_row,
  output logic              first_column,
  output logic              last_column,

  output logic              framer_start,
  output logic [5:0]        rows,
  input  logic              framer_read,
  input  logic [8:0]        framer_address,
  input  logic              framer_done
);

  localparam int COLS = 48 / LANES;

  // a pass is timed by one shift register of points in flight, with a point's flow read sent at tap 0
  // and its later steps at the taps below, and the lanes act on each command one cycle after it is sent
  localparam int ISSUE_TAP = COLS + 2;
  localparam int RECORD_READ_TAP = COLS;
  localparam int RECORD_WRITE_TAP = COLS + 6;
  localparam int CLEAR_WRITE_TAP = 2;
  localparam int PIXEL_WRITE_TAP = 3;
  localparam int FLOW_WRITE_TAP = COLS + 10;
  localparam int TAPS = COLS + 11;

  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_POINT = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    GRADIENT,
    SOLVE,
    OUTPUT
  } state_t;

  state_t state;

  logic [TAPS-1:0] tap;
  logic [8:0]      read_point;
  logic [7:0]      read_iteration;
  logic [8:0]      record_point;
  logic [8:0]      write_point;
  logic [3:0]      issue_column;
  logic [5:0]      issue_row;
  logic            slot_odd;
  logic [16:0]     cycle_count;

  // frame being captured
  logic            frame_open;
  logic [8:0]      capture_iterations;
  logic [5:0]      capture_rows;
  logic [14:0]     capture_alpha2;
  logic            capture_solve_en;
  logic            capture_output_en;
  logic            capture_first;
  logic            region;
  logic            restart;
  logic [5:0]      last_rows;

  // frame being solved and sent
  logic [7:0]      final_iteration;
  logic [5:0]      last_row;
  logic [8:0]      last_point;
  logic            solve_en;
  logic            output_en;
  logic            first_frame;
  logic            solve_region;

  // writer
  logic            pending;
  logic [LANES-1:0] pending_lane;
  logic [8:0]      pending_address;
  logic            pending_high;
  logic [7:0]      pending_pixel;

  // fifo entries

  logic [1:0] kind;
  logic [5:0] point_row;
  logic [5:0] point_column;
  logic [8:0] point_index;
  logic [LANES-1:0] point_lane;

  assign kind = fifo_data[35:34];
  assign point_row = fifo_data[19:14];
  assign point_column = fifo_data[13:8];
  assign point_index = 9'(int'(point_row) * COLS + int'(point_column) / LANES);
  assign point_lane = LANES'(1) << (int'(point_column) % LANES);

  logic pass_running;
  logic pass_done;
  logic busy;
  logic writer_issue;
  logic take_start;
  logic take_unused;
  logic take_point;
  logic take_end;
  logic frame_accepted;
  logic new_first;

  assign pass_running = (state == CLEAR) || (state == GRADIENT) || (state == SOLVE);
  assign pass_done = pass_running && (tap == '0);
  assign busy = (state == SOLVE) || (state == OUTPUT);

  assign take_start = fifo_valid && (kind == KIND_START);
  assign take_unused = fifo_valid && (kind == 2'd0);
  assign take_point = fifo_valid && (kind == KIND_POINT) && (state != CLEAR) && (state != GRADIENT)
                    && (!pending || writer_issue);
  assign take_end = fifo_valid && (kind == KIND_END) && (state != CLEAR) && (state != GRADIENT) && !pending;
  assign fifo_pop = take_start || take_unused || take_point || take_end;

  assign frame_accepted = take_end && frame_open && !busy && fifo_data[0];
  assign new_first = restart || capture_first || (capture_rows != last_rows);

  // broadcast to the lanes

  logic record_tap;
  logic write_tap;
  logic pass_gradient;

  assign datapath_enable = pass_running;
  assign clear_mode = (state == CLEAR);
  assign gradient_mode = (state == GRADIENT);

  assign record_tap = gradient_mode ? tap[RECORD_WRITE_TAP] : tap[RECORD_READ_TAP];
  assign write_tap = clear_mode ? tap[CLEAR_WRITE_TAP] : gradient_mode ? tap[PIXEL_WRITE_TAP] : tap[FLOW_WRITE_TAP];

  assign flow_read = (tap[0] && !clear_mode) || framer_read;
  assign flow_read_address = framer_read ? framer_address : read_point;
  assign flow_write = write_tap;
  assign flow_write_address = write_point;

  // in both passes the record pairs are read in even slots, and written back in odd ones
  assign gradient_read = !slot_odd && (gradient_mode ? tap[0] : (state == SOLVE) && tap[RECORD_READ_TAP]);
  assign record_write = slot_odd && gradient_mode && tap[RECORD_WRITE_TAP];
  assign pass_gradient = gradient_read || record_write;
  assign writer_issue = pending && !pass_gradient;

  always_comb begin
    if (gradient_read && gradient_mode) begin
      gradient_address = {solve_region, read_point[8:1]};
    end else if (pass_gradient) begin
      gradient_address = {solve_region, record_point[8:1]};
    end else begin
      gradient_address = pending_address;
    end
  end

  assign capture_write = writer_issue ? pending_lane : '0;
  assign capture_high = pending_high;
  assign capture_pixel = pending_pixel;

  assign odd = slot_odd;
  assign top_row = (issue_row == 6'd0);
  assign bottom_row = (issue_row == last_row);
  assign first_column = (issue_column == 4'd0);
  assign last_column = (issue_column == 4'(COLS - 1));

  // frame state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_open <= 1'b0;
      capture_iterations <= 9'd0;
      capture_rows <= 6'd0;
      capture_alpha2 <= 15'd0;
      capture_solve_en <= 1'b0;
      capture_output_en <= 1'b0;
      capture_first <= 1'b0;
      region <= 1'b0;
      restart <= 1'b1;
      last_rows <= 6'd0;
      final_iteration <= 8'd0;
      rows <= 6'd0;
      last_row <= 6'd0;
      last_point <= 9'd0;
      alpha2 <= 15'd0;
      solve_en <= 1'b0;
      output_en <= 1'b0;
      first_frame <= 1'b0;
      solve_region <= 1'b0;
      frames_done <= 8'd0;
      overruns <= 8'd0;
      solve_cycles <= 17'd0;
      framer_start <= 1'b0;
    end else begin
      framer_start <= 1'b0;

      if (take_start) begin
        if (frame_open) begin
          restart <= 1'b1;
        end
        frame_open <= 1'b1;
        capture_iterations <= fifo_data[8:0];
        capture_rows <= fifo_data[14:9];
        capture_alpha2 <= fifo_data[29:15];
        capture_solve_en <= fifo_data[30];
        capture_output_en <= fifo_data[31];
        capture_first <= fifo_data[32];
      end

      if (take_end && frame_open) begin
        frame_open <= 1'b0;
        if (busy) begin
          overruns <= overruns + 8'd1;
          restart <= 1'b1;
        end else if (!fifo_data[0]) begin
          restart <= 1'b1;
        end
      end

      if (frame_accepted) begin
        restart <= 1'b0;
        last_rows <= capture_rows;
        final_iteration <= 8'(capture_iterations - 9'd1);
        rows <= capture_rows;
        last_row <= capture_rows - 6'd1;
        last_point <= 9'(capture_rows * COLS) - 9'd1;
        alpha2 <= capture_alpha2;
        solve_en <= capture_solve_en;
        output_en <= capture_output_en;
        first_frame <= new_first;
        state <= new_first ? CLEAR : GRADIENT;
        if (!new_first) begin
          solve_region <= region;
          region <= !region;
        end
      end

      if (pass_done) begin
        case (state)
          CLEAR: begin
            state <= GRADIENT;
            solve_region <= region;
            region <= !region;
          end
          GRADIENT: begin
            if (first_frame) begin
              state <= IDLE;
            end else if (!solve_en) begin
              state <= IDLE;
              frames_done <= frames_done + 8'd1;
            end else begin
              state <= SOLVE;
            end
          end
          default: begin
            solve_cycles <= cycle_count;
            if (output_en) begin
              state <= OUTPUT;
              framer_start <= 1'b1;
            end else begin
              state <= IDLE;
              frames_done <= frames_done + 8'd1;
            end
          end
        endcase
      end

      if (state == OUTPUT && framer_done) begin
        state <= IDLE;
        frames_done <= frames_done + 8'd1;
      end
    end
  end

  // pass timing

  logic pass_start;
  logic last_read;

  assign pass_start = frame_accepted || (pass_done && (state == CLEAR))
                    || (pass_done && (state == GRADIENT) && !first_frame && solve_en);
  assign last_read = (read_point == last_point) && (read_iteration == (state == SOLVE ? final_iteration : 8'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
      slot_odd <= 1'b0;
      read_point <= 9'd0;
      read_iteration <= 8'd0;
      record_point <= 9'd0;
      write_point <= 9'd0;
      issue_column <= 4'd0;
      issue_row <= 6'd0;
      cycle_count <= 17'd0;
    end else if (pass_start) begin
      tap <= TAPS'(1);
      slot_odd <= 1'b0;
      read_point <= 9'd0;
      read_iteration <= 8'd0;
      record_point <= 9'd0;
      write_point <= 9'd0;
      issue_column <= 4'd0;
      issue_row <= 6'd0;
      cycle_count <= 17'd0;
    end else begin
      tap <= {tap[TAPS-2:0], tap[0] && !last_read};
      slot_odd <= pass_running && !slot_odd;

      if (tap[0]) begin
        read_point <= (read_point == last_point) ? 9'd0 : read_point + 9'd1;
        if (read_point == last_point) begin
          read_iteration <= read_iteration + 8'd1;
        end
      end

      if (record_tap) begin
        record_point <= (record_point == last_point) ? 9'd0 : record_point + 9'd1;
      end

      if (write_tap) begin
        write_point <= (write_point == last_point) ? 9'd0 : write_point + 9'd1;
      end

      if (tap[ISSUE_TAP]) begin
        issue_column <= last_column ? 4'd0 : issue_column + 4'd1;
        if (last_column) begin
          issue_row <= bottom_row ? 6'd0 : issue_row + 6'd1;
        end
        if (state == SOLVE) begin
          cycle_count <= cycle_count + 17'd1;
        end
      end
    end
  end

  // writer: one point held until its lane has a free gradient slot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_lane <= '0;
      pending_address <= 9'd0;
      pending_high <= 1'b0;
      pending_pixel <= 8'd0;
    end else begin
      if (writer_issue) begin
        pending <= 1'b0;
      end
      if (take_point && frame_open) begin
        pending <= 1'b1;
        pending_lane <= point_lane;
        pending_address <= {region, point_index[8:1]};
        pending_high <= point_index[0];
        pending_pixel <= fifo_data[7:0];
      end
    end
  end

endmodule
