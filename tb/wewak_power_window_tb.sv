`timescale 1ns/1ps

module wewak_power_window_tb;

    wewak_tb bench ();

    real start_ns;
    real end_ns;
    string activity_file;

    // with no window the bench runs to its own end
    initial begin
        if ($value$plusargs("activity_file=%s", activity_file)) begin
            if (!$value$plusargs("activity_start_ns=%f", start_ns)
                || !$value$plusargs("activity_end_ns=%f", end_ns) || end_ns <= start_ns) begin
                $display("POWER ERROR: the window needs +activity_start_ns and a later +activity_end_ns");
                $finish;
            end
            #(start_ns);
            $dumpfile(activity_file);
            $dumpvars(0, bench.dut);
            $display("POWER WINDOW_START %0.1f", $realtime);
            #(end_ns - start_ns);
            $display("POWER WINDOW_END %0.1f", $realtime);
            $finish;
        end
    end

endmodule
