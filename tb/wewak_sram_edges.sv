`timescale 1ns/1ps

module wewak_sram_edges #(parameter string PORT = "A") (
    input logic clock,
    input logic memory_enable,
    input logic write_enable,
    input logic read_enable
);

    longint unsigned edges [8];
    realtime start_ns = 0.0;

    initial begin
        if (!$value$plusargs("activity_start_ns=%f", start_ns)) start_ns = 0.0;
    end

    // counted from the window's start, indexed by memory, write and read enable
    always @(posedge clock) begin
        if ($realtime >= start_ns) edges[{memory_enable, write_enable, read_enable}]++;
    end

    final begin
        for (int state = 0; state < 8; state++)
            $display("SRAM_EDGES %0d %0d %s %m", state, edges[state], PORT);
    end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist wewak_sram_edges #(.PORT("A")) edges_a (
    .clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist wewak_sram_edges #(.PORT("B")) edges_b (
    .clock(B_CLK), .memory_enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist wewak_sram_edges #(.PORT("A")) edges_a (
    .clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
