module wewak_solver #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,
  output logic        fifo_pop,

  output logic [7:0]  frames_done,
  output logic [7:0]  overruns,
  output logic [16:0] solve_cycles,

  output logic        flow_clk,
  output logic [7:0]  flow_data,
  output logic        flow_valid,
  output logic        flow_sof
);

  logic             datapath_enable;
  logic             clear_mode;
  logic             gradient_mode;
  logic [14:0]      alpha2;
  logic             flow_read;
  logic [8:0]       flow_read_address;
  logic             flow_write;
  logic [8:0]       flow_write_address;
  logic             gradient_read;
  logic             record_write;
  logic [LANES-1:0] capture_write;
  logic             capture_high;
  logic [7:0]       capture_pixel;
  logic [8:0]       gradient_address;
  logic             odd;
  logic             top_row;
  logic             bottom_row;
  logic             first_column;
  logic             last_column;
  logic             framer_start;
  logic [5:0]       rows;
  logic             framer_read;
  logic [8:0]       framer_address;
  logic             framer_done;

  wewak_sequencer #(
    .LANES(LANES)
  ) sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_pop          (fifo_pop),
    .frames_done       (frames_done),
    .overruns          (overruns),
    .solve_cycles      (solve_cycles),
    .datapath_enable   (datapath_enable),
    .clear_mode        (clear_mode),
    .gradient_mode     (gradient_mode),
    .alpha2            (alpha2),
    .flow_read         (flow_read),
    .flow_read_address (flow_read_address),
    .flow_write        (flow_write),
    .flow_write_address(flow_write_address),
    .gradient_read     (gradient_read),
    .record_write      (record_write),
    .capture_write     (capture_write),
    .capture_high      (capture_high),
    .capture_pixel     (capture_pixel),
    .gradient_address  (gradient_address),
    .odd               (odd),
    .top_row           (top_row),
    .bottom_row        (bottom_row),
    .first_column      (first_column),
    .last_column       (last_column),
    .framer_start      (framer_start),
    .rows              (rows),
    .framer_read       (framer_read),
    .framer_address    (framer_address),
    .framer_done       (framer_done)
  );

  // lanes and their neighbour ring

  logic [23:0]         ring_value [LANES];
  logic [23:0]         ring_early [LANES];
  logic [LANES*24-1:0] lane_values;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int LEFT = (lane + LANES - 1) % LANES;
    localparam int RIGHT = (lane + 1) % LANES;

    logic [23:0] right_value;

    // the last lane's right neighbour is lane 0's next point, one tap before its end register
    if (lane == LANES - 1) begin : wrap
      assign right_value = ring_early[0];
    end else begin : direct
      assign right_value = ring_value[RIGHT];
    end

    wewak_lane #(
      .LANES(LANES),
      .INDEX(lane)
    ) lane_unit (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .datapath_enable   (datapath_enable),
      .clear_mode        (clear_mode),
      .gradient_mode     (gradient_mode),
      .alpha2            (alpha2),
      .flow_read         (flow_read),
      .flow_read_address (flow_read_address),
      .flow_write        (flow_write),
      .flow_write_address(flow_write_address),
      .flow_value        (lane_values[lane*24 +: 24]),
      .gradient_read     (gradient_read),
      .record_write      (record_write),
      .capture_write     (capture_write[lane]),
      .capture_high      (capture_high),
      .capture_pixel     (capture_pixel),
      .gradient_address  (gradient_address),
      .odd               (odd),
      .top_row           (top_row),
      .bottom_row        (bottom_row),
      .first_column      (first_column),
      .last_column       (last_column),
      .ring_value        (ring_value[lane]),
      .ring_early        (ring_early[lane]),
      .left_value        (ring_value[LEFT]),
      .right_value       (right_value)
    );
  end

  wewak_framer #(
    .LANES(LANES)
  ) framer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (framer_start),
    .rows        (rows),
    .lane_values (lane_values),
    .read        (framer_read),
    .read_address(framer_address),
    .done        (framer_done),
    .flow_clk    (flow_clk),
    .flow_data   (flow_data),
    .flow_valid  (flow_valid),
    .flow_sof    (flow_sof)
  );

endmodule
