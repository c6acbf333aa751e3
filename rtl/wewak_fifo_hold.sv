module wewak_fifo_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_halted,
  input  logic peer_cleared,
  output logic halted,
  output logic cleared,
  output logic clear_pointer
);

  logic       peer_halted_sync;
  logic       peer_cleared_sync;
  logic       clear_done;
  logic [1:0] settle;

  wewak_sync #(
    .WIDTH(2)
  ) u_peer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({peer_halted, peer_cleared}),
    .q    ({peer_halted_sync, peer_cleared_sync})
  );

  assign clear_pointer = halted & ~cleared & peer_halted_sync & ~clear_done;

  // A peer that shows halted and cleared is on its way out of an earlier
  // hold, so only halted without cleared starts a new one. The pointer is
  // cleared an edge before cleared rises, and the release waits two edges
  // after the peer's cleared arrives, so both synchronized pointers have
  // settled at zero before either side moves again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted     <= 1'b1;
      cleared    <= 1'b0;
      clear_done <= 1'b0;
      settle     <= 2'd0;
    end else if (!halted) begin
      if (peer_halted_sync && !peer_cleared_sync) begin
        halted  <= 1'b1;
        cleared <= 1'b0;
      end
    end else if (!cleared) begin
      if (clear_pointer) begin
        clear_done <= 1'b1;
      end else if (clear_done) begin
        cleared    <= 1'b1;
        clear_done <= 1'b0;
      end
      settle <= 2'd0;
    end else if (!peer_cleared_sync) begin
      settle <= 2'd0;
    end else if (settle == 2'd2) begin
      halted <= 1'b0;
      settle <= 2'd0;
    end else begin
      settle <= settle + 2'd1;
    end
  end

endmodule
