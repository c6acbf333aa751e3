// Clock gate for two-state simulation with cells read from Liberty, which
// leaves out clock-gating cells. The enable is taken on the falling edge, so
// that flops on the gated clock never see a new enable in the edge that
// opens the gate.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input GATE;
    input CLK;
    input SCE;

    reg enabled;

    always @(negedge CLK) begin
        enabled <= GATE | SCE;
    end

    assign GCLK = CLK & enabled;

endmodule
