`timescale 1ns/1ps

module wewak_reset_xcheck_tb;

    localparam real REF_NS = 52.08;
    localparam real PIX_NS = 26.04;
    localparam real RING_NS = 100.0;
    localparam real RESET_NS = 1000.0;
    // ring domain out of reset after two ring_clk edges, with margin
    localparam real SETTLE_NS = 500.0;
    localparam real LOCK_LIMIT_NS = 20000.0;
    localparam real CHECK_AFTER_LOCK_NS = 10000.0;
    localparam int REPORT_LIMIT = 10;

    logic ref_clk = 1'b0;
    logic pix_clk = 1'b0;
    logic ring_clk = 1'b0;
    // unknown at power-up, so that the assertion is an edge for every asynchronous reset
    logic rst_n = 1'bx;
    wire flow_clk;
    wire [7:0] flow_data;
    wire flow_valid;
    wire flow_sof;
    wire ring_out;
    wire ring_irq;
    wire pll_lock;

    wewak_chip dut (
        .pix_clk(pix_clk),
        .pix_data(10'd0),
        .pix_fval(1'b0),
        .pix_lval(1'b0),
        .flow_clk(flow_clk),
        .flow_data(flow_data),
        .flow_valid(flow_valid),
        .flow_sof(flow_sof),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_en(1'b0),
        .ring_in(1'b0),
        .ring_out(ring_out),
        .ring_irq(ring_irq),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .ref_clk(ref_clk),
        .pll_lock(pll_lock)
    );

    // clocks, with offsets that keep their edges apart
    initial begin
        #7.3;
        forever #(REF_NS / 2.0) ref_clk = ~ref_clk;
    end

    initial begin
        #3.1;
        forever #(PIX_NS / 2.0) pix_clk = ~pix_clk;
    end

    initial begin
        #17.013;
        forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
    end

    // control outputs
    wire [13:0] control = {flow_clk, flow_valid, flow_sof, ring_out, ring_irq, pll_lock, flow_data};
    bit checking = 1'b0;
    int unknown_events = 0;
    int flow_clk_edges = 0;

    function automatic string unknown_names(logic [13:0] value);
        string names [14] = '{"flow_clk", "flow_valid", "flow_sof", "ring_out", "ring_irq", "pll_lock",
                              "flow_data[7]", "flow_data[6]", "flow_data[5]", "flow_data[4]",
                              "flow_data[3]", "flow_data[2]", "flow_data[1]", "flow_data[0]"};
        string text = "";
        for (int bit_index = 0; bit_index < 14; bit_index++) begin
            if ($isunknown(value[13 - bit_index])) begin
                text = {text, " ", names[bit_index], "=", $sformatf("%b", value[13 - bit_index])};
            end
        end
        return text;
    endfunction

    always @(control or checking) begin
        if (checking && $isunknown(control)) begin
            unknown_events++;
            if (unknown_events <= REPORT_LIMIT) begin
                $display("XCHECK UNKNOWN %0.1f ns:%s", $realtime, unknown_names(control));
            end
        end
    end

    always @(posedge flow_clk) begin
        if (checking) begin
            flow_clk_edges++;
        end
    end

    realtime lock_ns;

    initial begin
        #1.0;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        $display("XCHECK RESET_END %0.1f ns", $realtime);
        #(SETTLE_NS);
        checking = 1'b1;
        $display("XCHECK WINDOW_START %0.1f ns", $realtime);

        fork
            wait (pll_lock === 1'b1);
            #(LOCK_LIMIT_NS);
        join_any
        disable fork;
        if (pll_lock !== 1'b1) begin
            $display("XCHECK NO_LOCK %0.1f ns", $realtime);
        end else begin
            lock_ns = $realtime;
            $display("XCHECK LOCK %0.1f ns", lock_ns);
            #(CHECK_AFTER_LOCK_NS);
        end

        checking = 1'b0;
        $display("XCHECK WINDOW_END %0.1f ns", $realtime);
        $display("XCHECK FLOW_CLK_EDGES %0d", flow_clk_edges);
        $display("XCHECK UNKNOWN_EVENTS %0d", unknown_events);
        $display("XCHECK DONE");
        $finish;
    end

endmodule
