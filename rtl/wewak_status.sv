module wewak_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_rst_n,
  input  logic        request,
  input  logic [7:0]  frames_done,
  input  logic [7:0]  overruns,
  input  logic [16:0] solve_cycles,
  output logic        running,
  output logic        answer,
  output logic [32:0] hold
);

  logic request_sync;

  wewak_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  logic capture;

  assign capture = request_sync != answer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else if (capture) begin
      answer <= request_sync;
    end
  end

  // A core reset can clear the answer while the ring still takes the hold
  // for an earlier one, so only the chip reset clears the hold.
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      hold <= '0;
    end else if (capture) begin
      hold <= {solve_cycles, overruns, frames_done};
    end
  end

endmodule
