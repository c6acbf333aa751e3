module wewak_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_pointer_rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [35:0] write_data,
  output logic        write_ready,
  output logic        write_halted,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_pointer_rst_n,
  output logic        read_valid,
  output logic [35:0] read_data,
  input  logic        read_pop
);

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] read_gray_sync;

  // two-sided hold
  logic write_cleared;
  logic write_clear;
  logic read_halted;
  logic read_cleared;
  logic read_clear;

  wewak_fifo_hold u_write_hold (
    .clk          (write_clk),
    .rst_n        (write_rst_n),
    .peer_halted  (read_halted),
    .peer_cleared (read_cleared),
    .halted       (write_halted),
    .cleared      (write_cleared),
    .clear_pointer(write_clear)
  );

  wewak_fifo_hold u_read_hold (
    .clk          (read_clk),
    .rst_n        (read_rst_n),
    .peer_halted  (write_halted),
    .peer_cleared (write_cleared),
    .halted       (read_halted),
    .cleared      (read_cleared),
    .clear_pointer(read_clear)
  );

  // write side
  logic       full;
  logic       write_fire;
  logic [3:0] write_pointer_next;

  wewak_sync #(
    .WIDTH(4)
  ) u_read_gray_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  assign full               = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_ready        = ~write_halted & ~full;
  assign write_fire         = write_valid & write_ready;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk or negedge write_pointer_rst_n) begin
    if (!write_pointer_rst_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (write_fire) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage, one clock gate a word
  logic [35:0] words [8];

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        word_clk;
    logic [35:0] word;

    wewak_clock_gate u_gate (
      .clk      (write_clk),
      .enable   (write_fire && write_pointer[2:0] == 3'(i)),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge write_pointer_rst_n) begin
      if (!write_pointer_rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign words[i] = word;
  end

  // read side
  logic       empty;
  logic [3:0] read_pointer_next;

  wewak_sync #(
    .WIDTH(4)
  ) u_write_gray_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign empty             = read_gray == write_gray_sync;
  assign read_valid        = ~read_halted & ~empty;
  assign read_data         = words[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk or negedge read_pointer_rst_n) begin
    if (!read_pointer_rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (read_pop && read_valid) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
