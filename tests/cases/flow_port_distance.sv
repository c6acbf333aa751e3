`timescale 1ns/1ps

// figures over every lane of the run
package flow_port_distance_pkg;

  longint solve_writes = 0;
  longint distance_min = -1;
  longint distance_max = -1;
  longint margin_min = -1;
  longint repeat_min = -1;
  longint hazards = 0;
  bit     reported = 1'b0;

  function automatic void lower(ref longint figure, input longint value);
    if (figure < 0 || value < figure) figure = value;
  endfunction

endpackage

// The flow SRAM of one lane, seen at the lane's free-running clock. The memory clock is gated, but
// each enable below also holds its gate open, so a memory access happens exactly at the clk edges
// where its enable is high. Edges are counted because the pll run changes the clock period.
module flow_port_distance #(
  parameter int COLS = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       datapath_enable,
  input logic       clear_active,
  input logic       gradient_active,
  input logic       read_enable,
  input logic [8:0] read_address,
  input logic       write_enable,
  input logic [8:0] write_address
);
  import flow_port_distance_pkg::*;

  longint cycle = 0;
  longint distance;
  longint waiting [512][$];
  longint last_read [512];
  longint last_write [512];
  bit     solve_read [512];
  bit     solve_write [512];

  initial begin
    foreach (last_read[address]) begin
      last_read[address] = -1;
      last_write[address] = -1;
    end
  end

  // A read made in a pass waits for the write of its new value. The read is handled before a
  // write on the same edge, because both ports on one address in one cycle is a collision too.
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      foreach (waiting[address]) waiting[address].delete();
    end else begin
      if (read_enable === 1'b1 && datapath_enable === 1'b1) begin
        if (waiting[read_address].size() > 0) begin
          hazards++;
          // the first five of a run only
          if (hazards <= 5)
            $error("%m: address %0d read again %0d cycles after a read whose new value is not yet written",
                   read_address, cycle - waiting[read_address][0]);
        end
        if (gradient_active === 1'b0 && solve_read[read_address])
          lower(repeat_min, cycle - last_read[read_address]);
        if (gradient_active === 1'b0 && solve_write[read_address] && last_write[read_address] > last_read[read_address])
          lower(margin_min, cycle - last_write[read_address]);
        waiting[read_address].push_back(cycle);
        last_read[read_address] = cycle;
        solve_read[read_address] = !gradient_active;
      end

      if (write_enable === 1'b1 && clear_active === 1'b0) begin
        if (waiting[write_address].size() == 0) begin
          $error("%m: port B writes address %0d with no read of it waiting", write_address);
        end else begin
          distance = cycle - waiting[write_address].pop_front();
          if (gradient_active === 1'b0) begin
            lower(distance_min, distance);
            if (distance > distance_max) distance_max = distance;
            solve_writes++;
          end
        end
        last_write[write_address] = cycle;
        solve_write[write_address] = !gradient_active;
      end
    end
  end

  final begin
    if (!reported) begin
      reported = 1'b1;
      if (solve_writes == 0) begin
        $display("flow port distance: no solve writes in this run");
      end else begin
        $display("FIGURE flow_port_distance_min %0d", distance_min);
        $display("FIGURE flow_port_distance_max %0d", distance_max);
        $display("FIGURE flow_port_margin_min %0d", margin_min);
        $display("FIGURE flow_port_rows %0d", repeat_min % COLS == 0 ? repeat_min / COLS : -1);
        $display("FIGURE flow_port_solve_writes %0d", solve_writes);
        $display("FIGURE flow_port_hazards %0d", hazards);
      end
    end
  end

endmodule

bind wewak_lane flow_port_distance #(.COLS(COLS)) u_flow_port_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .datapath_enable(datapath_enable),
  .clear_active   (clear_active),
  .gradient_active(gradient_active),
  .read_enable    (flow_read_enable),
  .read_address   (flow_read_register),
  .write_enable   (flow_write_enable),
  .write_address  (flow_write_register)
);
