module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input GATE;
    input CLK;
    input SCE;

    reg enabled;

    // The two-state cells read from Liberty leave this cell out. Its latch is
    // taken as a falling-edge flop, so that no flop on the gated clock sees a
    // new enable in the edge that opens the gate.
    always @(negedge CLK) begin
        enabled <= GATE | SCE;
    end

    assign GCLK = CLK & enabled;

endmodule
