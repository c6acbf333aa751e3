// The mutant check flattens the design before it simulates it, and only the
// kit cells, macros and the top keep their names there. These checks therefore
// read the pins of named cells rather than RTL signals, and pass what one cell
// sees to the check in another through this package.

package wewak_cell_pins;

  logic       settings_request = 1'b0;
  logic [3:0] read_gray = 4'd0;
  logic       point_written = 1'b0;

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

endpackage

// settings requests at the capture's reset and frame ends only, seen at the
// ring's request synchronizer and checked on the capture's answer synchronizer

module wewak_flop_pins (
  input logic CLK,
  input logic D,
  input logic RESET_B
);

  import wewak_cell_pins::*;

  string path;
  bit    request_input;
  bit    answer_input;
  int    gray_bit = -1;

  initial begin
    path = $sformatf("%m");
    request_input = ends_with(path, "u_core.u_ring.u_settings_request_sync.g_bit[0].u_first.u_pins");
    answer_input = ends_with(path, "u_core.u_capture.u_answer_sync.g_bit[0].u_first.u_pins");
    for (int i = 0; i < 4; i++)
      if (ends_with(path, $sformatf("u_core.u_fifo.u_read_gray_sync.g_bit[%0d].u_first.u_pins", i))) gray_bit = i;
  end

  always @* begin
    if (request_input) settings_request = D;
    if (gray_bit >= 0) read_gray[gray_bit] = D;
  end

  bit   asked;
  logic fval_seen;
  logic request_seen;

  always @(posedge CLK or negedge RESET_B) begin
    if (answer_input) begin
      if (!RESET_B) begin
        asked = 1'b1;
        fval_seen = 1'b0;
        request_seen = 1'b0;
      end else begin
        if (settings_request !== request_seen) begin
          assert (asked) else $error("%m: the capture asked for its settings again with no reset or frame end in between");
          asked = 1'b0;
        end
        if (fval_seen === 1'b1 && wewak_tb.pix_fval === 1'b0) asked = 1'b1;
        fval_seen = wewak_tb.pix_fval;
        request_seen = settings_request;
      end
    end
  end

endmodule

// Every FIFO entry that the sequencer pops opens a frame, is a point that it
// writes, or ends the open frame. A pop shows as one Gray step of the read
// pointer at the next edge, and a step of any other size is a clear.

module wewak_gate_pins (
  input logic CLK,
  input logic GATE
);

  import wewak_cell_pins::*;

  string path;
  bit    start_gate;
  bit    writer_gate;

  initial begin
    path = $sformatf("%m");
    start_gate = ends_with(path, "u_core.u_solver.sequencer.capture_gate.latch_gate.u_pins");
    writer_gate = ends_with(path, "u_core.u_solver.sequencer.writer_gate.latch_gate.u_pins");
  end

  always @* if (writer_gate) point_written = GATE;

  logic [3:0] gray_seen = 4'd0;
  bit         started;
  bit         written;
  bit         frame_seen;
  int         unplaced;

  always @(posedge CLK) begin
    if (start_gate) begin
      if (read_gray !== gray_seen) begin
        if (gray_to_binary(read_gray) == gray_to_binary(gray_seen) + 4'd1) begin
          if (started) begin
            frame_seen = 1'b1;
            unplaced = 0;
          end else if (!written) begin
            unplaced++;
            assert (frame_seen && unplaced == 1)
            else $error("%m: entry popped and not placed, %0d since the %s", unplaced,
                        frame_seen ? "last frame start" : "FIFO was cleared");
          end
        end else begin
          frame_seen = 1'b0;
          unplaced = 0;
        end
      end
      gray_seen = read_gray;
      started = GATE;
      written = point_written;
    end
  end

endmodule

bind sg13g2_dfrbpq_1 wewak_flop_pins u_pins (
  .CLK    (CLK),
  .D      (D),
  .RESET_B(RESET_B)
);

bind sg13g2_slgcp_1 wewak_gate_pins u_pins (
  .CLK (CLK),
  .GATE(GATE)
);
