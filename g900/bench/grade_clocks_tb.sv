// Own stand-in for the grade's clock item: the locked bench, run at the grade's func periods.
// The locked bench derives fabric_clk from core_clk (2.0037 core periods), which at 1.111 ns is
// 2.23 ns, so no run of it has core_clk at 1.111 ns and fabric_clk at 2.5 ns together. This top
// holds the locked bench unchanged and sets its fabric period from +fabric_ns once the bench
// has set its own, before the clocks start. It prints the periods it measures on both clocks.
`timescale 1ns/1ps
module grade_clocks_tb;

    sse_engine_tb tb ();

    real fabric_ns = 2.5;
    realtime core_edge [2];
    realtime fabric_edge [2];

    initial begin
        void'($value$plusargs("fabric_ns=%f", fabric_ns));
        // the bench sets fabric_period and then the watchdog at time 0
        wait (tb.watchdog_ns > 0);
        tb.fabric_period = fabric_ns;
    end

    initial begin
        @(posedge tb.core_clk) core_edge[0] = $realtime;
        @(posedge tb.core_clk) core_edge[1] = $realtime;
        @(posedge tb.fabric_clk) fabric_edge[0] = $realtime;
        @(posedge tb.fabric_clk) fabric_edge[1] = $realtime;
        $display("GRADE CLOCKS core_clk %0.4f ns fabric_clk %0.4f ns", core_edge[1] - core_edge[0],
                 fabric_edge[1] - fabric_edge[0]);
    end

endmodule
