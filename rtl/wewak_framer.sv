module wewak_framer #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [5:0]          rows,
  input  logic [LANES*24-1:0] lane_values,
  output logic                read,
  output logic [8:0]          read_address,
  output logic                done,

  output logic                flow_clk,
  output logic [7:0]          flow_data,
  output logic                flow_valid,
  output logic                flow_sof
);

  localparam int COLS = 48 / LANES;
  localparam int LANE_BITS = $clog2(LANES);

  logic [1:0] divider;
  logic       tick;

  assign flow_clk = divider[1];

  // outputs change one clk_core cycle after flow_clk rises
  assign tick = (divider == 2'd2);

  logic                 armed;
  logic                 sending;
  logic [1:0]           byte_index;
  logic [LANE_BITS-1:0] lane_index;
  logic [3:0]           column_group;
  logic [5:0]           row;
  logic [15:0]          saved;
  logic [23:0]          selected;
  logic                 last_group;
  logic                 last_lane;

  always_comb begin
    selected = 24'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_index == LANE_BITS'(lane)) begin
        selected = lane_values[lane * 24 +: 24];
      end
    end
  end

  assign last_group = (row == rows - 6'd1) && (column_group == 4'(COLS - 1));
  assign last_lane = (lane_index == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 2'd0;
      armed <= 1'b0;
      sending <= 1'b0;
      byte_index <= 2'd0;
      lane_index <= '0;
      column_group <= 4'd0;
      row <= 6'd0;
      saved <= 16'd0;
      read <= 1'b0;
      read_address <= 9'd0;
      done <= 1'b0;
      flow_data <= 8'd0;
      flow_valid <= 1'b0;
      flow_sof <= 1'b0;
    end else begin
      divider <= divider + 2'd1;
      read <= 1'b0;
      done <= 1'b0;

      if (start) begin
        armed <= 1'b1;
      end

      if (tick && sending) begin
        flow_valid <= 1'b1;
        flow_sof <= (row == 6'd0) && (column_group == 4'd0) && (lane_index == '0) && (byte_index == 2'd0);
        case (byte_index)
          2'd0: begin
            flow_data <= selected[23:16];
            saved <= selected[15:0];
          end
          2'd1: flow_data <= saved[15:8];
          default: flow_data <= saved[7:0];
        endcase

        // the last lane's value is taken, so the next group can be read
        if (byte_index == 2'd0 && last_lane && !last_group) begin
          read <= 1'b1;
          read_address <= read_address + 9'd1;
        end

        if (byte_index != 2'd2) begin
          byte_index <= byte_index + 2'd1;
        end else begin
          byte_index <= 2'd0;
          if (!last_lane) begin
            lane_index <= lane_index + 1'b1;
          end else begin
            lane_index <= '0;
            if (last_group) begin
              sending <= 1'b0;
            end else if (column_group == 4'(COLS - 1)) begin
              column_group <= 4'd0;
              row <= row + 6'd1;
            end else begin
              column_group <= column_group + 4'd1;
            end
          end
        end
      end else if (tick) begin
        flow_valid <= 1'b0;
        flow_sof <= 1'b0;
        flow_data <= 8'd0;
        done <= flow_valid;
        if (armed) begin
          armed <= 1'b0;
          sending <= 1'b1;
          read <= 1'b1;
          read_address <= 9'd0;
          byte_index <= 2'd0;
          lane_index <= '0;
          column_group <= 4'd0;
          row <= 6'd0;
        end
      end
    end
  end

endmodule
