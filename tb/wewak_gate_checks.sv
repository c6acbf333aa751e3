`timescale 1ns/1ps

// Release 1.4 clocks groups of registers only on the edges on which they load. Each check runs
// on the free clock beside a gate and fails on any edge on which the gate is closed while the
// group's next value differs from the value it holds.

module wewak_gate_hold_check #(
  parameter int    WIDTH = 1,
  parameter string GROUP = ""
) (
  input logic             clk,
  input logic             rst_n,
  input logic             load,
  input logic [WIDTH-1:0] held,
  input logic [WIDTH-1:0] next
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && load === 1'b0) begin
      assert (next === held)
      else $error("%m: %s changes from %h to %h on an edge that its clock gate holds back", GROUP, held, next);
    end
  end

endmodule

bind wewak_sequencer wewak_gate_hold_check #(.WIDTH(44), .GROUP("captured frame settings")) u_capture_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (capture_load),
  .held ({capture_iterations, capture_rows, capture_alpha2, capture_solve_en, capture_output_en, capture_first}),
  .next ({capture_iterations_next, capture_rows_next, capture_alpha2_next, capture_solve_en_next,
          capture_output_en_next, capture_first_next})
);

bind wewak_sequencer wewak_gate_hold_check #(.WIDTH(58), .GROUP("solved frame settings")) u_solved_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (solved_load),
  .held ({last_rows, final_iteration, rows, last_row, last_point, alpha2, solve_en, output_en, first_frame}),
  .next ({last_rows_next, final_iteration_next, rows_next, last_row_next, last_point_next, alpha2_next,
          solve_en_next, output_en_next, first_frame_next})
);

bind wewak_sequencer wewak_gate_hold_check #(.WIDTH(41), .GROUP("frame counters")) u_count_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (count_load),
  .held ({frames_done, overruns, dropped, solve_cycles}),
  .next ({frames_done_next, overruns_next, dropped_next, solve_cycles_next})
);

bind wewak_sequencer wewak_gate_hold_check #(.WIDTH($bits(tap) + 72), .GROUP("pass counters")) u_pass_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (pass_load),
  .held ({tap, slot_odd, read_point, read_iteration, record_point, write_point, issue_column, issue_row, cycle_count}),
  .next ({tap_next, slot_odd_next, read_point_next, read_iteration_next, record_point_next, write_point_next,
          issue_column_next, issue_row_next, cycle_count_next})
);

bind wewak_sequencer wewak_gate_hold_check #(.WIDTH($bits(pending_lane) + 18), .GROUP("writer point")) u_writer_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (writer_load),
  .held ({pending_lane, pending_address, pending_high, pending_pixel}),
  .next ({pending_lane_next, pending_address_next, pending_high_next, pending_pixel_next})
);

bind wewak_status wewak_gate_hold_check #(.WIDTH(41), .GROUP("status hold")) u_hold_gate_check (
  .clk  (clk),
  .rst_n(hold_rst_n),
  .load (hold_load),
  .held (hold),
  .next (hold_next)
);

bind wewak_framer wewak_gate_hold_check #(.WIDTH(37 + $bits(lane_index)), .GROUP("field position")) u_field_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (field_load),
  .held ({byte_index, lane_index, column_group, row, saved, read_address}),
  .next ({byte_index_next, lane_index_next, column_group_next, row_next, saved_next, read_address_next})
);

bind wewak_framer wewak_gate_hold_check #(.WIDTH(10), .GROUP("flow outputs")) u_output_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (output_load),
  .held ({flow_data, flow_valid, flow_sof}),
  .next ({flow_data_next, flow_valid_next, flow_sof_next})
);

bind wewak_capture wewak_gate_hold_check #(.WIDTH(33), .GROUP("settings copy")) u_settings_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (settings_load),
  .held (settings),
  .next (settings_next)
);

bind wewak_capture wewak_gate_hold_check #(.WIDTH(32), .GROUP("frame settings")) u_frame_gate_check (
  .clk  (clk),
  .rst_n(rst_n),
  .load (frame_load),
  .held ({frame_rows, frame_iterations, frame_alpha2, frame_solve_en, frame_output_en}),
  .next ({frame_rows_next, frame_iterations_next, frame_alpha2_next, frame_solve_en_next, frame_output_en_next})
);

// The gradient SRAM's output changes only on a read, so its output register, clocked only on the
// edge after a read, must hold what the macro shows on every edge of the SRAM clock.
module wewak_read_hold_check (
  input logic        clk,
  input logic        load,
  input logic [63:0] macro_data,
  input logic [63:0] read_data
);

  always @(posedge clk) begin
    if (load === 1'b0 && !$isunknown(macro_data)) begin
      assert (read_data === macro_data)
      else $error("%m: the SRAM shows %h while its output register, not clocked, holds %h", macro_data, read_data);
    end
  end

endmodule

bind wewak_sram_gradient wewak_read_hold_check u_read_gate_check (
  .clk       (clk),
  .load      (load),
  .macro_data(macro_data),
  .read_data (read_data)
);

// The gradient write data changes in every cycle of a solve, where it is not clocked, and it is read
// only by the write that follows its last load. A record pair is written on the edge after its odd
// record loads, the even record having loaded one edge before, and a capture write on the edge after
// its pixel loads. So each record write needs the gate open in its cycle and the one before, and each
// capture write in its own cycle.
module wewak_write_data_check (
  input logic clk,
  input logic rst_n,
  input logic record_write,
  input logic capture_write,
  input logic load,
  input logic sram_clk,
  input logic sram_write
);

  logic load_before = 1'b0;
  bit   loaded = 1'b0;

  // The SRAM writes on the SRAM clock edge after the one that set its write enable, and only data
  // that this earlier edge loaded.
  always @(posedge sram_clk) begin
    if (rst_n === 1'b1 && sram_write === 1'b1) begin
      assert (loaded)
      else $error("%m: the gradient SRAM writes on an edge after which its write data was not clocked");
    end
    loaded = (load === 1'b1);
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (record_write === 1'b1) begin
        assert (load === 1'b1 && load_before === 1'b1)
        else $error("%m: a record pair is written with its write data clocked %b and %b in the two cycles before",
                    load_before, load);
      end
      if (capture_write === 1'b1) begin
        assert (load === 1'b1)
        else $error("%m: a capture write with its write data not clocked");
      end
    end
    load_before <= load;
  end

endmodule

bind wewak_lane wewak_write_data_check u_write_data_gate_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .record_write (record_write),
  .capture_write(capture_write),
  .load         (write_data_load),
  .sram_clk     (sram_clk),
  .sram_write   (gradient_write_enable)
);

// The lane's delay store and its two end registers must give the words that a shift register of COLS
// taps gives. The store's turn restarts at a reset while a shift register would not, so the words
// are compared from the COLS-th datapath edge after a reset on.
module wewak_delay_check #(
  parameter int TAPS = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic [23:0] delay_in,
  input logic [23:0] early,
  input logic [23:0] own
);

  logic [23:0] shift [1:TAPS];
  int          edges = 0;

  always @(negedge rst_n) edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (edges >= TAPS) begin
        assert (early === shift[TAPS - 1] && own === shift[TAPS])
        else $error("%m: delay store gives %h and %h where a shift register gives %h and %h",
                    early, own, shift[TAPS - 1], shift[TAPS]);
      end
      if (edges < TAPS) edges = edges + 1;
    end
    shift[1] <= delay_in;
    for (int tap = 2; tap <= TAPS; tap++) shift[tap] <= shift[tap - 1];
  end

endmodule

bind wewak_lane wewak_delay_check #(.TAPS(COLS)) u_delay_store_check (
  .clk     (datapath_clk),
  .rst_n   (rst_n),
  .delay_in(delay_in),
  .early   (delay_early),
  .own     (own)
);
