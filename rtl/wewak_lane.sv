module wewak_lane #(
  parameter int LANES = 6,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        datapath_enable,
  input  logic        clear_mode,
  input  logic        gradient_mode,
  input  logic [14:0] alpha2,

  input  logic        flow_read,
  input  logic [8:0]  flow_read_address,
  input  logic        flow_write,
  input  logic [8:0]  flow_write_address,
  output logic [23:0] flow_value,

  input  logic        gradient_read,
  input  logic        record_write,
  input  logic        capture_write,
  input  logic        capture_high,
  input  logic [7:0]  capture_pixel,
  input  logic [8:0]  gradient_address,

  input  logic        odd,
  input  logic        top_row,
  input  logic        bottom_row,
  input  logic        first_column,
  input  logic        last_column,

  output logic [23:0] ring_value,
  output logic [23:0] ring_early,
  input  logic [23:0] left_value,
  input  logic [23:0] right_value
);

  localparam int COLS = 48 / LANES;
  localparam int BYPASS_DELAY = COLS - 8;

  // clocks

  logic datapath_clk;
  logic sram_clk;
  logic sram_enable;

  logic flow_read_enable;
  logic flow_write_enable;
  logic gradient_enable;
  logic flow_read_done;
  logic gradient_read_done;

  assign sram_enable = datapath_enable
                     | flow_read
                     | flow_write
                     | gradient_read
                     | record_write
                     | capture_write
                     | flow_read_enable
                     | flow_write_enable
                     | gradient_enable
                     | flow_read_done
                     | gradient_read_done;

  wewak_clock_gate datapath_gate (
    .clk      (clk),
    .enable   (datapath_enable),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  wewak_clock_gate sram_gate (
    .clk      (clk),
    .enable   (sram_enable),
    .scan_en  (scan_en),
    .gated_clk(sram_clk)
  );

  // mode flags, registered here because they reach deep into the datapath

  logic clear_active;
  logic gradient_active;

  always_ff @(posedge datapath_clk) begin
    clear_active <= clear_mode;
    gradient_active <= gradient_mode;
  end

  // sram input registers

  logic [8:0]  flow_read_register;
  logic [8:0]  flow_write_register;
  logic        uv_mask;
  logic        pixel_mask;
  logic        gradient_read_enable;
  logic        gradient_write_enable;
  logic [8:0]  gradient_address_register;
  logic        record_mask;
  logic        low_pixel_mask;
  logic        high_pixel_mask;
  logic [63:0] gradient_data;
  logic [31:0] record;

  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_read_enable <= 1'b0;
      flow_write_enable <= 1'b0;
      gradient_enable <= 1'b0;
      gradient_read_enable <= 1'b0;
      gradient_write_enable <= 1'b0;
      flow_read_done <= 1'b0;
      gradient_read_done <= 1'b0;
    end else begin
      flow_read_enable <= flow_read;
      flow_write_enable <= flow_write;
      gradient_enable <= gradient_read | record_write | capture_write;
      gradient_read_enable <= gradient_read;
      gradient_write_enable <= record_write | capture_write;
      flow_read_done <= flow_read_enable;
      gradient_read_done <= gradient_read_enable;
    end
  end

  // these only matter while an enable is set, so they load on every edge of the memory clock
  always_ff @(posedge sram_clk) begin
    flow_read_register <= flow_read_address;
    flow_write_register <= flow_write_address;
    uv_mask <= !gradient_active;
    pixel_mask <= gradient_active;
    gradient_address_register <= gradient_address;
    record_mask <= record_write;
    low_pixel_mask <= record_write | (capture_write & !capture_high);
    high_pixel_mask <= record_write | (capture_write & capture_high);
  end

  // a record enters the upper half and moves to the lower half a cycle later, so the pair of an even and
  // an odd point stands complete after the odd one, and the writer's pixel goes into both pixel bytes
  always_ff @(posedge sram_clk) begin
    gradient_data[63:40] <= record[31:8];
    gradient_data[39:32] <= capture_write ? capture_pixel : record[7:0];
    gradient_data[31:8] <= gradient_data[63:40];
    gradient_data[7:0] <= capture_write ? capture_pixel : gradient_data[39:32];
  end

  // memories

  logic [31:0] flow_data;
  logic [63:0] gradient_word;
  logic [23:0] flow_new;
  logic [7:0]  pixel;

  wewak_sram_flow flow_memory (
    .clk          (sram_clk),
    .read_enable  (flow_read_enable),
    .read_address (flow_read_register),
    .read_data    (flow_data),
    .write_enable (flow_write_enable),
    .write_address(flow_write_register),
    .write_data   ({flow_new, pixel}),
    .write_mask   ({{24{uv_mask}}, {8{pixel_mask}}})
  );

  wewak_sram_gradient gradient_memory (
    .clk         (sram_clk),
    .enable      (gradient_enable),
    .read_enable (gradient_read_enable),
    .write_enable(gradient_write_enable),
    .address     (gradient_address_register),
    .write_data  (gradient_data),
    .write_mask  ({{24{record_mask}}, {8{high_pixel_mask}}, {24{record_mask}}, {8{low_pixel_mask}}}),
    .read_data   (gradient_word)
  );

  assign flow_value = flow_data[31:8];

  // point flags

  logic odd_point;
  logic top;
  logic bottom;
  logic left_edge;
  logic right_edge;

  always_ff @(posedge datapath_clk) begin
    odd_point <= odd;
    top <= top_row;
    bottom <= bottom_row;
    left_edge <= (INDEX == 0) && first_column;
    right_edge <= (INDEX == LANES - 1) && last_column;
  end

  // gradient pass: S and It of the point just read

  logic [7:0]  current_pixel;
  logic [7:0]  previous_pixel;
  logic [8:0]  read_sum;
  logic [8:0]  pixel_difference;
  logic [7:0]  read_change;

  assign current_pixel = odd_point ? gradient_word[39:32] : gradient_word[7:0];
  assign previous_pixel = flow_data[7:0];
  assign read_sum = {1'b0, current_pixel} + {1'b0, previous_pixel};
  assign pixel_difference = {1'b0, current_pixel} - {1'b0, previous_pixel};
  assign read_change = saturate_difference(pixel_difference);

  always_ff @(posedge datapath_clk) begin
    pixel <= current_pixel;
  end

  // delay line of the old values, or of S and It in the gradient pass

  logic [23:0] delay [1:COLS];
  logic [23:0] own;

  always_ff @(posedge datapath_clk) begin
    delay[1] <= gradient_active ? {7'd0, read_sum, read_change} : flow_data[31:8];
    for (int tap = 2; tap <= COLS; tap++) begin
      delay[tap] <= delay[tap - 1];
    end
  end

  assign own = delay[COLS];
  assign ring_value = own;
  assign ring_early = delay[COLS - 1];

  // the wrap from the last lane reaches lane 0 one point late
  logic [23:0] left;

  if (INDEX == 0) begin : wrap
    logic [23:0] left_late;

    always_ff @(posedge datapath_clk) begin
      left_late <= left_value;
    end

    assign left = left_late;
  end else begin : direct
    assign left = left_value;
  end

  // bypass from stage 8 to the point below

  logic [23:0] above;

  if (BYPASS_DELAY == 0) begin : bypass
    assign above = flow_new;
  end else begin : bypass
    logic [23:0] late [1:BYPASS_DELAY];

    always_ff @(posedge datapath_clk) begin
      late[1] <= flow_new;
      for (int tap = 2; tap <= BYPASS_DELAY; tap++) begin
        late[tap] <= late[tap - 1];
      end
    end

    assign above = late[BYPASS_DELAY];
  end

  // stage 1: neighbour select and averages, or the gradients

  logic [23:0] select_left;
  logic [23:0] select_right;
  logic [23:0] select_above;
  logic [23:0] select_below;
  logic [11:0] u_average;
  logic [11:0] v_average;

  assign select_left = left_edge ? own : left;
  assign select_right = right_edge ? own : right_value;
  assign select_above = top ? own : above;
  assign select_below = bottom ? own : flow_data[31:8];

  assign u_average = average(select_left[23:12], select_right[23:12], select_above[23:12], select_below[23:12]);
  assign v_average = average(select_left[11:0], select_right[11:0], select_above[11:0], select_below[11:0]);

  logic [8:0] s_own;
  logic [8:0] s_right;
  logic [8:0] s_below;
  logic [7:0] gradient_x;
  logic [7:0] gradient_y;

  assign s_own = own[16:8];
  assign s_right = right_edge ? s_own : right_value[16:8];
  assign s_below = bottom ? s_own : read_sum;
  assign gradient_x = half_difference(s_right, s_own);
  assign gradient_y = half_difference(s_below, s_own);

  logic [31:0] record_read;

  assign record_read = odd_point ? gradient_word[63:32] : gradient_word[31:0];

  logic signed [11:0] stage1_u;
  logic signed [11:0] stage1_v;
  logic signed [7:0]  stage1_ix;
  logic signed [7:0]  stage1_iy;
  logic signed [7:0]  stage1_it;
  logic [3:0]         stage1_k;
  logic [3:0]         stage1_f;

  always_ff @(posedge datapath_clk) begin
    if (gradient_active) begin
      stage1_u <= {{4{gradient_x[7]}}, gradient_x};
      stage1_v <= {{4{gradient_y[7]}}, gradient_y};
      stage1_ix <= gradient_x;
      stage1_iy <= gradient_y;
      stage1_it <= own[7:0];
    end else begin
      stage1_u <= u_average;
      stage1_v <= v_average;
      stage1_ix <= record_read[31:24];
      stage1_iy <= record_read[23:16];
      stage1_it <= record_read[15:8];
    end
    stage1_k <= record_read[7:4];
    stage1_f <= record_read[3:0];
  end

  // stage 2: P, or the denominator D

  // the extremes of Ix, u_avg and It keep P within 21 bits and M within 29

  logic signed [20:0] addend;

  assign addend = gradient_active ? {6'd0, alpha2} : {{7{stage1_it[7]}}, stage1_it, 6'd0};

  logic signed [20:0] stage2_p;
  logic signed [11:0] stage2_u;
  logic signed [11:0] stage2_v;
  logic signed [7:0]  stage2_ix;
  logic signed [7:0]  stage2_iy;
  logic signed [7:0]  stage2_it;
  logic [3:0]         stage2_k;
  logic [3:0]         stage2_f;

  always_ff @(posedge datapath_clk) begin
    stage2_p <= stage1_ix * stage1_u + stage1_iy * stage1_v + addend;
    stage2_u <= stage1_u;
    stage2_v <= stage1_v;
    stage2_ix <= stage1_ix;
    stage2_iy <= stage1_iy;
    stage2_it <= stage1_it;
    stage2_k <= stage1_k;
    stage2_f <= stage1_f;
  end

  // stage 3: the reciprocal of D from the table

  logic signed [20:0] stage3_p;
  logic [8:0]         stage3_q;
  logic signed [11:0] stage3_u;
  logic signed [11:0] stage3_v;
  logic signed [7:0]  stage3_ix;
  logic signed [7:0]  stage3_iy;
  logic signed [7:0]  stage3_it;
  logic [3:0]         stage3_k;

  always_ff @(posedge datapath_clk) begin
    stage3_p <= stage2_p;
    stage3_q <= reciprocal(stage2_f);
    stage3_u <= stage2_u;
    stage3_v <= stage2_v;
    stage3_ix <= stage2_ix;
    stage3_iy <= stage2_iy;
    stage3_it <= stage2_it;
    stage3_k <= stage2_k;
  end

  // stage 4: M without the bits that the shift by k + 8 drops, or the gradient record

  logic [3:0] exponent;

  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (stage3_p[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  assign record = {stage3_ix, stage3_iy, stage3_it, exponent, leading_fraction(stage3_p[15:0], exponent)};

  logic signed [28:0] product;

  assign product = stage3_p * $signed({1'b0, stage3_q});

  logic signed [20:0] stage4_m;
  logic signed [11:0] stage4_u;
  logic signed [11:0] stage4_v;
  logic signed [7:0]  stage4_ix;
  logic signed [7:0]  stage4_iy;
  logic [3:0]         stage4_k;

  always_ff @(posedge datapath_clk) begin
    stage4_m <= 21'(product >>> 8);
    stage4_u <= stage3_u;
    stage4_v <= stage3_v;
    stage4_ix <= stage3_ix;
    stage4_iy <= stage3_iy;
    stage4_k <= stage3_k;
  end

  // stage 5: T, saturated to 13 bits
  // once |T| passes 4095 every nonzero Ix*T saturates u and v in stage 8 anyway, so T is held to 13 bits
  // and both products of stage 6 are narrower, with the same u and v as a 16-bit T

  logic signed [20:0] shifted;

  assign shifted = stage4_m >>> stage4_k;

  logic signed [12:0] stage5_t;
  logic signed [11:0] stage5_u;
  logic signed [11:0] stage5_v;
  logic signed [7:0]  stage5_ix;
  logic signed [7:0]  stage5_iy;

  always_ff @(posedge datapath_clk) begin
    stage5_t <= saturate_step(shifted);
    stage5_u <= stage4_u;
    stage5_v <= stage4_v;
    stage5_ix <= stage4_ix;
    stage5_iy <= stage4_iy;
  end

  // stage 6: u_avg - Ix*T and v_avg - Iy*T

  logic signed [20:0] stage6_u;
  logic signed [20:0] stage6_v;

  always_ff @(posedge datapath_clk) begin
    stage6_u <= 21'(stage5_u) - stage5_ix * stage5_t;
    stage6_v <= 21'(stage5_v) - stage5_iy * stage5_t;
  end

  // stage 7: low bits and an overflow flag

  logic [11:0] stage7_u;
  logic [11:0] stage7_v;
  logic        stage7_u_over;
  logic        stage7_v_over;
  logic        stage7_u_negative;
  logic        stage7_v_negative;

  always_ff @(posedge datapath_clk) begin
    stage7_u <= stage6_u[11:0];
    stage7_v <= stage6_v[11:0];
    stage7_u_over <= !same_bits(stage6_u[20:11]);
    stage7_v_over <= !same_bits(stage6_v[20:11]);
    stage7_u_negative <= stage6_u[20];
    stage7_v_negative <= stage6_v[20];
  end

  // stage 8: saturated u and v into the bypass and the port B write register

  always_ff @(posedge datapath_clk) begin
    if (clear_active) begin
      flow_new <= 24'd0;
    end else begin
      flow_new[23:12] <= stage7_u_over ? {stage7_u_negative, {11{!stage7_u_negative}}} : stage7_u;
      flow_new[11:0] <= stage7_v_over ? {stage7_v_negative, {11{!stage7_v_negative}}} : stage7_v;
    end
  end

  // arithmetic helpers

  function automatic logic [11:0] average(input logic [11:0] first, input logic [11:0] second,
                                          input logic [11:0] third, input logic [11:0] fourth);
    logic [13:0] sum;
    sum = {{2{first[11]}}, first} + {{2{second[11]}}, second} + {{2{third[11]}}, third} + {{2{fourth[11]}}, fourth};
    return 12'(sum >> 2);
  endfunction

  function automatic logic [3:0] leading_fraction(input logic [15:0] denominator, input logic [3:0] position);
    logic [15:0] normalized;
    normalized = denominator << (4'd15 - position);
    return 4'(normalized >> 11);
  endfunction

  function automatic logic [7:0] saturate_difference(input logic [8:0] value);
    if (value[8] == value[7]) begin
      return value[7:0];
    end
    return value[8] ? 8'h80 : 8'h7f;
  endfunction

  function automatic logic [7:0] half_difference(input logic [8:0] minuend, input logic [8:0] subtrahend);
    logic [9:0] difference;
    difference = {1'b0, minuend} - {1'b0, subtrahend};
    return saturate_difference(9'(difference >> 1));
  endfunction

  function automatic logic [12:0] saturate_step(input logic [20:0] value);
    if (value[20:12] == {9{value[12]}}) begin
      return value[12:0];
    end
    return value[20] ? 13'h1000 : 13'h0fff;
  endfunction

  function automatic logic same_bits(input logic [9:0] value);
    return (value == 10'd0) || (value == 10'h3ff);
  endfunction

  function automatic logic [8:0] reciprocal(input logic [3:0] f);
    case (f)
      4'd0:  return 9'd256;
      4'd1:  return 9'd240;
      4'd2:  return 9'd227;
      4'd3:  return 9'd215;
      4'd4:  return 9'd204;
      4'd5:  return 9'd195;
      4'd6:  return 9'd186;
      4'd7:  return 9'd178;
      4'd8:  return 9'd170;
      4'd9:  return 9'd163;
      4'd10: return 9'd157;
      4'd11: return 9'd151;
      4'd12: return 9'd146;
      4'd13: return 9'd141;
      4'd14: return 9'd136;
      default: return 9'd132;
    endcase
  endfunction

endmodule
