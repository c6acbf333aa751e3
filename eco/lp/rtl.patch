diff -ruN a/rtl/wewak_capture.sv b/rtl/wewak_capture.sv
--- a/rtl/wewak_capture.sv	2026-12-23 09:32:02.809100804 +0000
+++ b/rtl/wewak_capture.sv	2026-12-23 09:32:02.814376248 +0000
@@ -75,13 +75,11 @@
       settings_pending <= 1'b0;
       settings_want    <= 1'b1;
       settings_valid   <= 1'b0;
-      settings         <= {3'b111, 15'd64, 6'd36, 9'd256};
     end else begin
       settings_want <= frame_end | (settings_want & ~settings_issue);
       if (settings_arrived) begin
         settings_pending <= 1'b0;
         settings_valid   <= 1'b1;
-        settings         <= settings_hold;
       end else if (settings_issue) begin
         settings_request <= ~settings_request;
         settings_pending <= 1'b1;
@@ -89,6 +87,29 @@
     end
   end
 
+  // the copy itself, clocked only on its arrival
+  logic        settings_load;
+  logic        settings_clk;
+  logic [32:0] settings_next;
+
+  assign settings_load = settings_arrived;
+  assign settings_next = settings_arrived ? settings_hold : settings;
+
+  wewak_clock_gate settings_gate (
+    .clk      (clk),
+    .enable   (settings_load),
+    .scan_en  (scan_en),
+    .gated_clk(settings_clk)
+  );
+
+  always_ff @(posedge settings_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settings <= {3'b111, 15'd64, 6'd36, 9'd256};
+    end else begin
+      settings <= settings_next;
+    end
+  end
+
   logic [8:0]  settings_iterations;
   logic [5:0]  settings_rows;
   logic [14:0] settings_alpha2;
@@ -294,11 +315,6 @@
       clear_all        <= 1'b0;
       restart          <= 1'b1;
       start_pending    <= 1'b0;
-      frame_rows       <= 6'd36;
-      frame_iterations <= 9'd256;
-      frame_alpha2     <= 15'd64;
-      frame_solve_en   <= 1'b1;
-      frame_output_en  <= 1'b1;
     end else if (fifo_halted) begin
       capturing     <= 1'b0;
       clear_all     <= 1'b0;
@@ -309,11 +325,6 @@
       if (frame_start) begin
         capturing        <= capture_ok;
         start_pending    <= capture_ok;
-        frame_rows       <= settings_rows;
-        frame_iterations <= settings_iterations;
-        frame_alpha2     <= settings_alpha2;
-        frame_solve_en   <= settings_solve_en;
-        frame_output_en  <= settings_output_en;
         if (!capture_ok) begin
           restart <= 1'b1;
         end
@@ -330,6 +341,47 @@
     end
   end
 
+  // the frame's settings, clocked only at a frame start
+  logic        frame_load;
+  logic        frame_clk;
+  logic        frame_take;
+  logic [5:0]  frame_rows_next;
+  logic [8:0]  frame_iterations_next;
+  logic [14:0] frame_alpha2_next;
+  logic        frame_solve_en_next;
+  logic        frame_output_en_next;
+
+  assign frame_load = frame_start;
+  assign frame_take = frame_start & ~fifo_halted;
+  assign frame_rows_next       = frame_take ? settings_rows : frame_rows;
+  assign frame_iterations_next = frame_take ? settings_iterations : frame_iterations;
+  assign frame_alpha2_next     = frame_take ? settings_alpha2 : frame_alpha2;
+  assign frame_solve_en_next   = frame_take ? settings_solve_en : frame_solve_en;
+  assign frame_output_en_next  = frame_take ? settings_output_en : frame_output_en;
+
+  wewak_clock_gate frame_gate (
+    .clk      (clk),
+    .enable   (frame_load),
+    .scan_en  (scan_en),
+    .gated_clk(frame_clk)
+  );
+
+  always_ff @(posedge frame_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_rows       <= 6'd36;
+      frame_iterations <= 9'd256;
+      frame_alpha2     <= 15'd64;
+      frame_solve_en   <= 1'b1;
+      frame_output_en  <= 1'b1;
+    end else begin
+      frame_rows       <= frame_rows_next;
+      frame_iterations <= frame_iterations_next;
+      frame_alpha2     <= frame_alpha2_next;
+      frame_solve_en   <= frame_solve_en_next;
+      frame_output_en  <= frame_output_en_next;
+    end
+  end
+
   // rows of the open frame
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/wewak_core.sv b/rtl/wewak_core.sv
--- a/rtl/wewak_core.sv	2026-12-23 09:32:02.810307863 +0000
+++ b/rtl/wewak_core.sv	2026-12-23 09:32:02.813783118 +0000
@@ -166,6 +166,7 @@
     .clk         (clk_core),
     .rst_n       (core_rst_n),
     .hold_rst_n  (core_chip_rst_n),
+    .scan_en     (scan_en),
     .request     (status_request),
     .frames_done (frames_done),
     .overruns    (overruns),
diff -ruN a/rtl/wewak_framer.sv b/rtl/wewak_framer.sv
--- a/rtl/wewak_framer.sv	2026-12-23 09:32:02.808822793 +0000
+++ b/rtl/wewak_framer.sv	2026-12-23 09:32:02.814433295 +0000
@@ -3,6 +3,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                scan_en,
 
   input  logic                start,
   input  logic [5:0]          rows,
@@ -51,22 +52,14 @@
   assign last_group = (row == rows - 6'd1) && (column_group == 4'(COLS - 1));
   assign last_lane = (lane_index == LANE_BITS'(LANES - 1));
 
+  // divider and control, on every edge
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       divider <= 2'd0;
       armed <= 1'b0;
       sending <= 1'b0;
-      byte_index <= 2'd0;
-      lane_index <= '0;
-      column_group <= 4'd0;
-      row <= 6'd0;
-      saved <= 16'd0;
       read <= 1'b0;
-      read_address <= 9'd0;
       done <= 1'b0;
-      flow_data <= 8'd0;
-      flow_valid <= 1'b0;
-      flow_sof <= 1'b0;
     end else begin
       divider <= divider + 2'd1;
       read <= 1'b0;
@@ -77,58 +70,149 @@
       end
 
       if (tick && sending) begin
-        flow_valid <= 1'b1;
-        flow_sof <= (row == 6'd0) && (column_group == 4'd0) && (lane_index == '0) && (byte_index == 2'd0);
-        case (byte_index)
-          2'd0: begin
-            flow_data <= selected[23:16];
-            saved <= selected[15:0];
-          end
-          2'd1: flow_data <= saved[15:8];
-          default: flow_data <= saved[7:0];
-        endcase
-
         // the last lane's value is taken, so the next group can be read
         if (byte_index == 2'd0 && last_lane && !last_group) begin
           read <= 1'b1;
-          read_address <= read_address + 9'd1;
         end
-
-        if (byte_index != 2'd2) begin
-          byte_index <= byte_index + 2'd1;
-        end else begin
-          byte_index <= 2'd0;
-          if (!last_lane) begin
-            lane_index <= lane_index + 1'b1;
-          end else begin
-            lane_index <= '0;
-            if (last_group) begin
-              sending <= 1'b0;
-            end else if (column_group == 4'(COLS - 1)) begin
-              column_group <= 4'd0;
-              row <= row + 6'd1;
-            end else begin
-              column_group <= column_group + 4'd1;
-            end
-          end
+        if (byte_index == 2'd2 && last_lane && last_group) begin
+          sending <= 1'b0;
         end
       end else if (tick) begin
-        flow_valid <= 1'b0;
-        flow_sof <= 1'b0;
-        flow_data <= 8'd0;
         done <= flow_valid;
         if (armed) begin
           armed <= 1'b0;
           sending <= 1'b1;
           read <= 1'b1;
-          read_address <= 9'd0;
-          byte_index <= 2'd0;
-          lane_index <= '0;
-          column_group <= 4'd0;
-          row <= 6'd0;
         end
       end
     end
   end
 
+  // The field position and the saved bytes move only on flow_clk ticks of a field, and the output
+  // registers only on ticks, so each group is clocked only then.
+  logic                 field_load;
+  logic                 output_load;
+  logic                 field_clk;
+  logic                 output_clk;
+  logic [1:0]           byte_index_next;
+  logic [LANE_BITS-1:0] lane_index_next;
+  logic [3:0]           column_group_next;
+  logic [5:0]           row_next;
+  logic [15:0]          saved_next;
+  logic [8:0]           read_address_next;
+  logic [7:0]           flow_data_next;
+  logic                 flow_valid_next;
+  logic                 flow_sof_next;
+
+  assign field_load = tick && (sending || armed);
+  assign output_load = tick;
+
+  always_comb begin
+    byte_index_next = byte_index;
+    lane_index_next = lane_index;
+    column_group_next = column_group;
+    row_next = row;
+    saved_next = saved;
+    read_address_next = read_address;
+
+    if (tick && sending) begin
+      if (byte_index == 2'd0) begin
+        saved_next = selected[15:0];
+      end
+
+      if (byte_index == 2'd0 && last_lane && !last_group) begin
+        read_address_next = read_address + 9'd1;
+      end
+
+      if (byte_index != 2'd2) begin
+        byte_index_next = byte_index + 2'd1;
+      end else begin
+        byte_index_next = 2'd0;
+        if (!last_lane) begin
+          lane_index_next = lane_index + 1'b1;
+        end else begin
+          lane_index_next = '0;
+          if (!last_group) begin
+            if (column_group == 4'(COLS - 1)) begin
+              column_group_next = 4'd0;
+              row_next = row + 6'd1;
+            end else begin
+              column_group_next = column_group + 4'd1;
+            end
+          end
+        end
+      end
+    end else if (tick && armed) begin
+      read_address_next = 9'd0;
+      byte_index_next = 2'd0;
+      lane_index_next = '0;
+      column_group_next = 4'd0;
+      row_next = 6'd0;
+    end
+  end
+
+  always_comb begin
+    flow_data_next = flow_data;
+    flow_valid_next = flow_valid;
+    flow_sof_next = flow_sof;
+
+    if (tick && sending) begin
+      flow_valid_next = 1'b1;
+      flow_sof_next = (row == 6'd0) && (column_group == 4'd0) && (lane_index == '0) && (byte_index == 2'd0);
+      case (byte_index)
+        2'd0: flow_data_next = selected[23:16];
+        2'd1: flow_data_next = saved[15:8];
+        default: flow_data_next = saved[7:0];
+      endcase
+    end else if (tick) begin
+      flow_valid_next = 1'b0;
+      flow_sof_next = 1'b0;
+      flow_data_next = 8'd0;
+    end
+  end
+
+  wewak_clock_gate field_gate (
+    .clk      (clk),
+    .enable   (field_load),
+    .scan_en  (scan_en),
+    .gated_clk(field_clk)
+  );
+
+  wewak_clock_gate output_gate (
+    .clk      (clk),
+    .enable   (output_load),
+    .scan_en  (scan_en),
+    .gated_clk(output_clk)
+  );
+
+  always_ff @(posedge field_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      byte_index <= 2'd0;
+      lane_index <= '0;
+      column_group <= 4'd0;
+      row <= 6'd0;
+      saved <= 16'd0;
+      read_address <= 9'd0;
+    end else begin
+      byte_index <= byte_index_next;
+      lane_index <= lane_index_next;
+      column_group <= column_group_next;
+      row <= row_next;
+      saved <= saved_next;
+      read_address <= read_address_next;
+    end
+  end
+
+  always_ff @(posedge output_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flow_data <= 8'd0;
+      flow_valid <= 1'b0;
+      flow_sof <= 1'b0;
+    end else begin
+      flow_data <= flow_data_next;
+      flow_valid <= flow_valid_next;
+      flow_sof <= flow_sof_next;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/wewak_lane.sv b/rtl/wewak_lane.sv
--- a/rtl/wewak_lane.sv	2026-12-23 09:32:02.810001840 +0000
+++ b/rtl/wewak_lane.sv	2026-12-23 09:49:41.356748988 +0000
@@ -134,9 +134,22 @@
     high_pixel_mask <= record_write | (capture_write & capture_high);
   end
 
-  // a record enters the upper half and moves to the lower half a cycle later, so the pair of an even and
-  // an odd point stands complete after the odd one, and the writer's pixel goes into both pixel bytes
-  always_ff @(posedge sram_clk) begin
+  // A record enters the upper half and moves to the lower half a cycle later, so the pair of an even and
+  // an odd point stands complete after the odd one, and the writer's pixel goes into both pixel bytes.
+  // Only the gradient pass and capture writes write this data, so it is clocked only then.
+  logic write_data_load;
+  logic write_data_clk;
+
+  assign write_data_load = gradient_mode | capture_write;
+
+  wewak_clock_gate write_data_gate (
+    .clk      (clk),
+    .enable   (write_data_load),
+    .scan_en  (scan_en),
+    .gated_clk(write_data_clk)
+  );
+
+  always_ff @(posedge write_data_clk) begin
     gradient_data[63:40] <= record[31:8];
     gradient_data[39:32] <= capture_write ? capture_pixel : record[7:0];
     gradient_data[31:8] <= gradient_data[63:40];
@@ -163,6 +176,8 @@
 
   wewak_sram_gradient gradient_memory (
     .clk         (sram_clk),
+    .scan_en     (scan_en),
+    .load        (gradient_read_done),
     .enable      (gradient_enable),
     .read_enable (gradient_read_enable),
     .write_enable(gradient_write_enable),
@@ -208,21 +223,60 @@
     pixel <= current_pixel;
   end
 
-  // delay line of the old values, or of S and It in the gradient pass
+  // Delay line of the old values, or of S and It in the gradient pass. Its first COLS - 2 taps are a
+  // store whose words are written in turn, each word clocked only in its turn of a pass, so one word
+  // loads a cycle instead of every tap. The word about to be written passes to the last two taps,
+  // which stay registers, so the ring leaves from a register as before.
+  localparam int STORE_WORDS = COLS - 2;
+  localparam int WORD_BITS = $clog2(STORE_WORDS);
+
+  logic [23:0]          delay_in;
+  logic [23:0]          store [STORE_WORDS];
+  logic [WORD_BITS-1:0] store_word;
+  logic [23:0]          store_out;
+  logic [23:0]          delay_early;
+  logic [23:0]          own;
+
+  assign delay_in = gradient_active ? {7'd0, read_sum, read_change} : flow_data[31:8];
+
+  // the word whose turn it is, around the store
+  always_ff @(posedge datapath_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      store_word <= '0;
+    end else if (store_word == WORD_BITS'(STORE_WORDS - 1)) begin
+      store_word <= '0;
+    end else begin
+      store_word <= store_word + 1'b1;
+    end
+  end
 
-  logic [23:0] delay [1:COLS];
-  logic [23:0] own;
+  for (genvar word = 0; word < STORE_WORDS; word++) begin : store_words
+    logic        word_clk;
+    logic [23:0] word_value;
+
+    wewak_clock_gate word_gate (
+      .clk      (clk),
+      .enable   (datapath_enable && store_word == WORD_BITS'(word)),
+      .scan_en  (scan_en),
+      .gated_clk(word_clk)
+    );
 
-  always_ff @(posedge datapath_clk) begin
-    delay[1] <= gradient_active ? {7'd0, read_sum, read_change} : flow_data[31:8];
-    for (int tap = 2; tap <= COLS; tap++) begin
-      delay[tap] <= delay[tap - 1];
+    always_ff @(posedge word_clk) begin
+      word_value <= delay_in;
     end
+
+    assign store[word] = word_value;
+  end
+
+  assign store_out = store[store_word];
+
+  always_ff @(posedge datapath_clk) begin
+    delay_early <= store_out;
+    own <= delay_early;
   end
 
-  assign own = delay[COLS];
   assign ring_value = own;
-  assign ring_early = delay[COLS - 1];
+  assign ring_early = delay_early;
 
   // the wrap from the last lane reaches lane 0 one point late
   logic [23:0] left;
diff -ruN a/rtl/wewak_sequencer.sv b/rtl/wewak_sequencer.sv
--- a/rtl/wewak_sequencer.sv	2026-12-23 09:32:02.810177419 +0000
+++ b/rtl/wewak_sequencer.sv	2026-12-23 09:32:02.814188527 +0000
@@ -3,6 +3,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
 
   input  logic              fifo_valid,
   input  logic [35:0]       fifo_data,
@@ -196,28 +197,9 @@
     if (!rst_n) begin
       state <= IDLE;
       frame_open <= 1'b0;
-      capture_iterations <= 9'd0;
-      capture_rows <= 6'd0;
-      capture_alpha2 <= 15'd0;
-      capture_solve_en <= 1'b0;
-      capture_output_en <= 1'b0;
-      capture_first <= 1'b0;
       region <= 1'b0;
       restart <= 1'b1;
-      last_rows <= 6'd0;
-      final_iteration <= 8'd0;
-      rows <= 6'd0;
-      last_row <= 6'd0;
-      last_point <= 9'd0;
-      alpha2 <= 15'd0;
-      solve_en <= 1'b0;
-      output_en <= 1'b0;
-      first_frame <= 1'b0;
       solve_region <= 1'b0;
-      frames_done <= 8'd0;
-      overruns <= 8'd0;
-      dropped <= 8'd0;
-      solve_cycles <= 17'd0;
       framer_start <= 1'b0;
     end else begin
       framer_start <= 1'b0;
@@ -227,36 +209,17 @@
           restart <= 1'b1;
         end
         frame_open <= 1'b1;
-        capture_iterations <= fifo_data[8:0];
-        capture_rows <= fifo_data[14:9];
-        capture_alpha2 <= fifo_data[29:15];
-        capture_solve_en <= fifo_data[30];
-        capture_output_en <= fifo_data[31];
-        capture_first <= fifo_data[32];
       end
 
       if (take_end && frame_open) begin
         frame_open <= 1'b0;
-        if (busy) begin
-          overruns <= overruns + 8'd1;
-          restart <= 1'b1;
-        end else if (!fifo_data[0]) begin
-          dropped <= dropped + 8'd1;
+        if (busy || !fifo_data[0]) begin
           restart <= 1'b1;
         end
       end
 
       if (frame_accepted) begin
         restart <= 1'b0;
-        last_rows <= capture_rows;
-        final_iteration <= 8'(capture_iterations - 9'd1);
-        rows <= capture_rows;
-        last_row <= capture_rows - 6'd1;
-        last_point <= 9'(capture_rows * COLS) - 9'd1;
-        alpha2 <= capture_alpha2;
-        solve_en <= capture_solve_en;
-        output_en <= capture_output_en;
-        first_frame <= new_first;
         state <= new_first ? CLEAR : GRADIENT;
         if (!new_first) begin
           solve_region <= region;
@@ -272,23 +235,18 @@
             region <= !region;
           end
           GRADIENT: begin
-            if (first_frame) begin
-              state <= IDLE;
-            end else if (!solve_en) begin
+            if (first_frame || !solve_en) begin
               state <= IDLE;
-              frames_done <= frames_done + 8'd1;
             end else begin
               state <= SOLVE;
             end
           end
           default: begin
-            solve_cycles <= cycle_count;
             if (output_en) begin
               state <= OUTPUT;
               framer_start <= 1'b1;
             end else begin
               state <= IDLE;
-              frames_done <= frames_done + 8'd1;
             end
           end
         endcase
@@ -296,11 +254,199 @@
 
       if (state == OUTPUT && framer_done) begin
         state <= IDLE;
-        frames_done <= frames_done + 8'd1;
       end
     end
   end
 
+  // Settings and counters load on few edges, so each group sits behind a clock gate that opens
+  // only when the group loads. Each next value is written out for the gate checks.
+
+  logic            capture_load;
+  logic            solved_load;
+  logic            count_load;
+  logic            capture_clk;
+  logic            solved_clk;
+  logic            count_clk;
+
+  logic [8:0]      capture_iterations_next;
+  logic [5:0]      capture_rows_next;
+  logic [14:0]     capture_alpha2_next;
+  logic            capture_solve_en_next;
+  logic            capture_output_en_next;
+  logic            capture_first_next;
+
+  assign capture_load = take_start;
+
+  always_comb begin
+    capture_iterations_next = capture_iterations;
+    capture_rows_next = capture_rows;
+    capture_alpha2_next = capture_alpha2;
+    capture_solve_en_next = capture_solve_en;
+    capture_output_en_next = capture_output_en;
+    capture_first_next = capture_first;
+    if (take_start) begin
+      capture_iterations_next = fifo_data[8:0];
+      capture_rows_next = fifo_data[14:9];
+      capture_alpha2_next = fifo_data[29:15];
+      capture_solve_en_next = fifo_data[30];
+      capture_output_en_next = fifo_data[31];
+      capture_first_next = fifo_data[32];
+    end
+  end
+
+  wewak_clock_gate capture_gate (
+    .clk      (clk),
+    .enable   (capture_load),
+    .scan_en  (scan_en),
+    .gated_clk(capture_clk)
+  );
+
+  always_ff @(posedge capture_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      capture_iterations <= 9'd0;
+      capture_rows <= 6'd0;
+      capture_alpha2 <= 15'd0;
+      capture_solve_en <= 1'b0;
+      capture_output_en <= 1'b0;
+      capture_first <= 1'b0;
+    end else begin
+      capture_iterations <= capture_iterations_next;
+      capture_rows <= capture_rows_next;
+      capture_alpha2 <= capture_alpha2_next;
+      capture_solve_en <= capture_solve_en_next;
+      capture_output_en <= capture_output_en_next;
+      capture_first <= capture_first_next;
+    end
+  end
+
+  logic [5:0]      last_rows_next;
+  logic [7:0]      final_iteration_next;
+  logic [5:0]      rows_next;
+  logic [5:0]      last_row_next;
+  logic [8:0]      last_point_next;
+  logic [14:0]     alpha2_next;
+  logic            solve_en_next;
+  logic            output_en_next;
+  logic            first_frame_next;
+
+  assign solved_load = frame_accepted;
+
+  always_comb begin
+    last_rows_next = last_rows;
+    final_iteration_next = final_iteration;
+    rows_next = rows;
+    last_row_next = last_row;
+    last_point_next = last_point;
+    alpha2_next = alpha2;
+    solve_en_next = solve_en;
+    output_en_next = output_en;
+    first_frame_next = first_frame;
+    if (frame_accepted) begin
+      last_rows_next = capture_rows;
+      final_iteration_next = 8'(capture_iterations - 9'd1);
+      rows_next = capture_rows;
+      last_row_next = capture_rows - 6'd1;
+      last_point_next = 9'(capture_rows * COLS) - 9'd1;
+      alpha2_next = capture_alpha2;
+      solve_en_next = capture_solve_en;
+      output_en_next = capture_output_en;
+      first_frame_next = new_first;
+    end
+  end
+
+  wewak_clock_gate solved_gate (
+    .clk      (clk),
+    .enable   (solved_load),
+    .scan_en  (scan_en),
+    .gated_clk(solved_clk)
+  );
+
+  always_ff @(posedge solved_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_rows <= 6'd0;
+      final_iteration <= 8'd0;
+      rows <= 6'd0;
+      last_row <= 6'd0;
+      last_point <= 9'd0;
+      alpha2 <= 15'd0;
+      solve_en <= 1'b0;
+      output_en <= 1'b0;
+      first_frame <= 1'b0;
+    end else begin
+      last_rows <= last_rows_next;
+      final_iteration <= final_iteration_next;
+      rows <= rows_next;
+      last_row <= last_row_next;
+      last_point <= last_point_next;
+      alpha2 <= alpha2_next;
+      solve_en <= solve_en_next;
+      output_en <= output_en_next;
+      first_frame <= first_frame_next;
+    end
+  end
+
+  logic [7:0]      frames_done_next;
+  logic [7:0]      overruns_next;
+  logic [7:0]      dropped_next;
+  logic [16:0]     solve_cycles_next;
+
+  assign count_load = (take_end && frame_open) || pass_done || (state == OUTPUT && framer_done);
+
+  always_comb begin
+    frames_done_next = frames_done;
+    overruns_next = overruns;
+    dropped_next = dropped;
+    solve_cycles_next = solve_cycles;
+    if (take_end && frame_open) begin
+      if (busy) begin
+        overruns_next = overruns + 8'd1;
+      end else if (!fifo_data[0]) begin
+        dropped_next = dropped + 8'd1;
+      end
+    end
+    if (pass_done) begin
+      case (state)
+        CLEAR: begin
+        end
+        GRADIENT: begin
+          if (!first_frame && !solve_en) begin
+            frames_done_next = frames_done + 8'd1;
+          end
+        end
+        default: begin
+          solve_cycles_next = cycle_count;
+          if (!output_en) begin
+            frames_done_next = frames_done + 8'd1;
+          end
+        end
+      endcase
+    end
+    if (state == OUTPUT && framer_done) begin
+      frames_done_next = frames_done + 8'd1;
+    end
+  end
+
+  wewak_clock_gate count_gate (
+    .clk      (clk),
+    .enable   (count_load),
+    .scan_en  (scan_en),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frames_done <= 8'd0;
+      overruns <= 8'd0;
+      dropped <= 8'd0;
+      solve_cycles <= 17'd0;
+    end else begin
+      frames_done <= frames_done_next;
+      overruns <= overruns_next;
+      dropped <= dropped_next;
+      solve_cycles <= solve_cycles_next;
+    end
+  end
+
   // pass timing
 
   logic pass_start;
@@ -310,7 +456,78 @@
                     || (pass_done && (state == GRADIENT) && !first_frame && solve_en);
   assign last_read = (read_point == last_point) && (read_iteration == (state == SOLVE ? final_iteration : 8'd0));
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The pass counters move only while a pass runs or drains, so they are clocked only then.
+  logic                 pass_load;
+  logic                 pass_clk;
+  logic [TAPS-1:0]      tap_next;
+  logic                 slot_odd_next;
+  logic [8:0]           read_point_next;
+  logic [7:0]           read_iteration_next;
+  logic [8:0]           record_point_next;
+  logic [8:0]           write_point_next;
+  logic [3:0]           issue_column_next;
+  logic [5:0]           issue_row_next;
+  logic [16:0]          cycle_count_next;
+
+  assign pass_load = pass_start || pass_running || slot_odd || (tap != '0);
+
+  always_comb begin
+    tap_next = {tap[TAPS-2:0], tap[0] && !last_read};
+    slot_odd_next = pass_running && !slot_odd;
+    read_point_next = read_point;
+    read_iteration_next = read_iteration;
+    record_point_next = record_point;
+    write_point_next = write_point;
+    issue_column_next = issue_column;
+    issue_row_next = issue_row;
+    cycle_count_next = cycle_count;
+
+    if (tap[0]) begin
+      read_point_next = (read_point == last_point) ? 9'd0 : read_point + 9'd1;
+      if (read_point == last_point) begin
+        read_iteration_next = read_iteration + 8'd1;
+      end
+    end
+
+    if (record_tap) begin
+      record_point_next = (record_point == last_point) ? 9'd0 : record_point + 9'd1;
+    end
+
+    if (write_tap) begin
+      write_point_next = (write_point == last_point) ? 9'd0 : write_point + 9'd1;
+    end
+
+    if (tap[ISSUE_TAP]) begin
+      issue_column_next = last_column ? 4'd0 : issue_column + 4'd1;
+      if (last_column) begin
+        issue_row_next = bottom_row ? 6'd0 : issue_row + 6'd1;
+      end
+      if (state == SOLVE) begin
+        cycle_count_next = cycle_count + 17'd1;
+      end
+    end
+
+    if (pass_start) begin
+      tap_next = TAPS'(1);
+      slot_odd_next = 1'b0;
+      read_point_next = 9'd0;
+      read_iteration_next = 8'd0;
+      record_point_next = 9'd0;
+      write_point_next = 9'd0;
+      issue_column_next = 4'd0;
+      issue_row_next = 6'd0;
+      cycle_count_next = 17'd0;
+    end
+  end
+
+  wewak_clock_gate pass_gate (
+    .clk      (clk),
+    .enable   (pass_load),
+    .scan_en  (scan_en),
+    .gated_clk(pass_clk)
+  );
+
+  always_ff @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
       tap <= '0;
       slot_odd <= 1'b0;
@@ -321,44 +538,16 @@
       issue_column <= 4'd0;
       issue_row <= 6'd0;
       cycle_count <= 17'd0;
-    end else if (pass_start) begin
-      tap <= TAPS'(1);
-      slot_odd <= 1'b0;
-      read_point <= 9'd0;
-      read_iteration <= 8'd0;
-      record_point <= 9'd0;
-      write_point <= 9'd0;
-      issue_column <= 4'd0;
-      issue_row <= 6'd0;
-      cycle_count <= 17'd0;
     end else begin
-      tap <= {tap[TAPS-2:0], tap[0] && !last_read};
-      slot_odd <= pass_running && !slot_odd;
-
-      if (tap[0]) begin
-        read_point <= (read_point == last_point) ? 9'd0 : read_point + 9'd1;
-        if (read_point == last_point) begin
-          read_iteration <= read_iteration + 8'd1;
-        end
-      end
-
-      if (record_tap) begin
-        record_point <= (record_point == last_point) ? 9'd0 : record_point + 9'd1;
-      end
-
-      if (write_tap) begin
-        write_point <= (write_point == last_point) ? 9'd0 : write_point + 9'd1;
-      end
-
-      if (tap[ISSUE_TAP]) begin
-        issue_column <= last_column ? 4'd0 : issue_column + 4'd1;
-        if (last_column) begin
-          issue_row <= bottom_row ? 6'd0 : issue_row + 6'd1;
-        end
-        if (state == SOLVE) begin
-          cycle_count <= cycle_count + 17'd1;
-        end
-      end
+      tap <= tap_next;
+      slot_odd <= slot_odd_next;
+      read_point <= read_point_next;
+      read_iteration <= read_iteration_next;
+      record_point <= record_point_next;
+      write_point <= write_point_next;
+      issue_column <= issue_column_next;
+      issue_row <= issue_row_next;
+      cycle_count <= cycle_count_next;
     end
   end
 
@@ -367,22 +556,58 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending <= 1'b0;
-      pending_lane <= '0;
-      pending_address <= 9'd0;
-      pending_high <= 1'b0;
-      pending_pixel <= 8'd0;
     end else begin
       if (writer_issue) begin
         pending <= 1'b0;
       end
       if (take_point && frame_open) begin
         pending <= 1'b1;
-        pending_lane <= point_lane;
-        pending_address <= {region, point_index[8:1]};
-        pending_high <= point_index[0];
-        pending_pixel <= fifo_data[7:0];
       end
     end
   end
 
+  // the point itself, clocked only when a point is taken
+  logic                 writer_load;
+  logic                 writer_clk;
+  logic [LANES-1:0]     pending_lane_next;
+  logic [8:0]           pending_address_next;
+  logic                 pending_high_next;
+  logic [7:0]           pending_pixel_next;
+
+  assign writer_load = take_point && frame_open;
+
+  always_comb begin
+    pending_lane_next = pending_lane;
+    pending_address_next = pending_address;
+    pending_high_next = pending_high;
+    pending_pixel_next = pending_pixel;
+    if (take_point && frame_open) begin
+      pending_lane_next = point_lane;
+      pending_address_next = {region, point_index[8:1]};
+      pending_high_next = point_index[0];
+      pending_pixel_next = fifo_data[7:0];
+    end
+  end
+
+  wewak_clock_gate writer_gate (
+    .clk      (clk),
+    .enable   (writer_load),
+    .scan_en  (scan_en),
+    .gated_clk(writer_clk)
+  );
+
+  always_ff @(posedge writer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending_lane <= '0;
+      pending_address <= 9'd0;
+      pending_high <= 1'b0;
+      pending_pixel <= 8'd0;
+    end else begin
+      pending_lane <= pending_lane_next;
+      pending_address <= pending_address_next;
+      pending_high <= pending_high_next;
+      pending_pixel <= pending_pixel_next;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/wewak_solver.sv b/rtl/wewak_solver.sv
--- a/rtl/wewak_solver.sv	2026-12-23 09:32:02.809542100 +0000
+++ b/rtl/wewak_solver.sv	2026-12-23 09:32:02.814320664 +0000
@@ -50,6 +50,7 @@
   ) sequencer (
     .clk               (clk),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .fifo_valid        (fifo_valid),
     .fifo_data         (fifo_data),
     .fifo_pop          (fifo_pop),
@@ -141,6 +142,7 @@
   ) framer (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .start       (framer_start),
     .rows        (rows),
     .lane_values (lane_values),
diff -ruN a/rtl/wewak_sram_gradient.sv b/rtl/wewak_sram_gradient.sv
--- a/rtl/wewak_sram_gradient.sv	2026-12-23 09:32:02.808905619 +0000
+++ b/rtl/wewak_sram_gradient.sv	2026-12-23 09:32:02.813959639 +0000
@@ -1,5 +1,7 @@
 module wewak_sram_gradient (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        load,
   input  logic        enable,
   input  logic        read_enable,
   input  logic        write_enable,
@@ -31,8 +33,18 @@
     .A_BIST_BM  (64'd0)
   );
 
-  // output register next to the macro, as for the flow memory
-  always_ff @(posedge clk) begin
+  // Output register next to the macro, as for the flow memory. The macro's output changes only on
+  // a read, so the register is clocked only on the edge after one.
+  logic read_clk;
+
+  wewak_clock_gate read_gate (
+    .clk      (clk),
+    .enable   (load),
+    .scan_en  (scan_en),
+    .gated_clk(read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_data <= macro_data;
   end
 
diff -ruN a/rtl/wewak_status.sv b/rtl/wewak_status.sv
--- a/rtl/wewak_status.sv	2026-12-23 09:32:02.809645463 +0000
+++ b/rtl/wewak_status.sv	2026-12-23 09:32:02.813737192 +0000
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        hold_rst_n,
+  input  logic        scan_en,
   input  logic        request,
   input  logic [7:0]  frames_done,
   input  logic [7:0]  overruns,
@@ -42,12 +43,27 @@
   end
 
   // A core reset can clear the answer while the ring still takes the hold
-  // for an earlier one, so only the chip reset clears the hold.
-  always_ff @(posedge clk or negedge hold_rst_n) begin
+  // for an earlier one, so only the chip reset clears the hold. The hold is
+  // clocked only on the capture edge.
+  logic        hold_load;
+  logic        hold_clk;
+  logic [40:0] hold_next;
+
+  assign hold_load = capture;
+  assign hold_next = capture ? {dropped, solve_cycles, overruns, frames_done} : hold;
+
+  wewak_clock_gate hold_gate (
+    .clk      (clk),
+    .enable   (hold_load),
+    .scan_en  (scan_en),
+    .gated_clk(hold_clk)
+  );
+
+  always_ff @(posedge hold_clk or negedge hold_rst_n) begin
     if (!hold_rst_n) begin
       hold <= '0;
-    end else if (capture) begin
-      hold <= {dropped, solve_cycles, overruns, frames_done};
+    end else begin
+      hold <= hold_next;
     end
   end
 
