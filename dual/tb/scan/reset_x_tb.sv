// Four-state reset testbench for the sse_engine_dual gate netlist
// Written by scripts/dual_files.py from tb/scan/reset_x_tb.sv with the cell named sse_engine_dual.
`timescale 1ns/1ps

module reset_x_tb;

    localparam realtime CORE_HALF = 0.625;
    localparam realtime FABRIC_HALF = 1.25;
    localparam realtime FABRIC_OFFSET = 1.0;
    localparam realtime CORE_RELEASE = 20.3;
    localparam integer  FABRIC_RESET_EDGES = 9;
    localparam integer  CORE_CYCLES_AFTER = 600;
    localparam integer  REPORT_LIMIT = 20;

    reg          core_clk = 1'b0;
    reg          fabric_clk = 1'b0;
    reg          core_rst_n;
    reg          fabric_rst_n;

    wire         query_tready;
    wire         refill_tready;
    wire [63:0]  grad_tdata;
    wire [15:0]  grad_tuser;
    wire         grad_tlast;
    wire         grad_tvalid;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [7:0]   scan_out;

    // Idle inputs: no valids, no AHB select, functional mode, a ready gradient sink
    sse_engine_dual dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .query_tdata   (512'd0),
        .query_tuser   (40'd0),
        .query_tlast   (1'b0),
        .query_tvalid  (1'b0),
        .query_tready  (query_tready),
        .refill_tdata  (128'd0),
        .refill_tuser  (13'd0),
        .refill_tlast  (1'b0),
        .refill_tvalid (1'b0),
        .refill_tready (refill_tready),
        .grad_tdata    (grad_tdata),
        .grad_tuser    (grad_tuser),
        .grad_tlast    (grad_tlast),
        .grad_tvalid   (grad_tvalid),
        .grad_tready   (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hmastlock (1'b0),
        .ahb_hready    (1'b1),
        .ahb_hwdata    (32'd0),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Clocks
    // The fabric clock is offset from the core clock so that no edges meet.
    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #(FABRIC_OFFSET);
        forever begin
            fabric_clk = 1'b1;
            #(FABRIC_HALF);
            fabric_clk = 1'b0;
            #(FABRIC_HALF);
        end
    end

    // Checks
    integer errors = 0;
    integer core_cycles = 0;
    integer fabric_cycles = 0;
    integer data_x_cycles = 0;
    realtime ready_rise = -1.0;
    reg core_in_reset = 1'b1;
    reg fabric_in_reset = 1'b1;

    task fail(input [8*16-1:0] signal, input [8*48-1:0] rule, input [31:0] value);
        begin
            if (errors < REPORT_LIMIT)
                $display("XFAIL %0s %0s at %0.3f ns, value %0b", signal, rule, $realtime, value);
            errors = errors + 1;
        end
    endtask

    task expect_known(input [8*16-1:0] signal, input value);
        begin
            if (value !== 1'b0 && value !== 1'b1)
                fail(signal, "X or Z after release", value);
        end
    endtask

    task expect_value(input [8*16-1:0] signal, input [31:0] value, input [31:0] wanted,
                      input [8*48-1:0] rule);
        begin
            if (value !== wanted)
                fail(signal, rule, value);
        end
    endtask

    task check_core_in_reset(input [8*48-1:0] rule);
        begin
            expect_value("query_tready", query_tready, 0, rule);
            expect_value("refill_tready", refill_tready, 0, rule);
            expect_value("grad_tvalid", grad_tvalid, 0, rule);
        end
    endtask

    task check_fabric_in_reset(input [8*48-1:0] rule);
        begin
            expect_value("ahb_hreadyout", ahb_hreadyout, 1, rule);
            expect_value("ahb_hresp", ahb_hresp, 0, rule);
            expect_value("ahb_hrdata", ahb_hrdata, 0, rule);
        end
    endtask

    // Control outputs are checked in the low phase of their clock, every cycle.
    always @(negedge core_clk) begin
        if (core_in_reset) begin
            check_core_in_reset("low during core reset");
        end else begin
            core_cycles = core_cycles + 1;
            expect_known("query_tready", query_tready);
            expect_known("refill_tready", refill_tready);
            expect_known("grad_tvalid", grad_tvalid);
            expect_known("grad_tlast", grad_tlast);
            if (query_tready === 1'b1 && ready_rise < 0)
                ready_rise = $realtime;
            if (^{grad_tdata, grad_tuser} === 1'bx)
                data_x_cycles = data_x_cycles + 1;
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_in_reset) begin
            check_fabric_in_reset("defined value during fabric reset");
        end else begin
            fabric_cycles = fabric_cycles + 1;
            expect_known("ahb_hreadyout", ahb_hreadyout);
            expect_known("ahb_hresp", ahb_hresp);
        end
    end

    // Reset sequence
    // Both resets are asserted at time 0 and held just past the 20 ns minimum. core_rst_n
    // is released at 20.3 ns, between core_clk edges, after 16 of them. fabric_rst_n moves
    // in step with fabric_clk, so it is released just after the ninth edge (21.0 ns), the
    // first one past 20 ns.
    initial begin
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;

        #(CORE_HALF / 2);
        check_core_in_reset("low at once, before any clock edge");

        #(CORE_RELEASE - CORE_HALF / 2 - 0.05);
        check_core_in_reset("low at the end of core reset");
        #0.05;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
    end

    initial begin
        repeat (FABRIC_RESET_EDGES)
            @(posedge fabric_clk);
        #0.05;
        check_fabric_in_reset("defined value at the end of fabric reset");
        #0.05;
        fabric_rst_n = 1'b1;
        fabric_in_reset = 1'b0;
    end

    initial begin
        wait (!core_in_reset);
        repeat (CORE_CYCLES_AFTER)
            @(posedge core_clk);
        @(negedge core_clk);
        #0.1;
        $display("RESET X core_cycles %0d fabric_cycles %0d errors %0d", core_cycles,
                 fabric_cycles, errors);
        if (ready_rise < 0)
            $display("INFO query_tready stays low (query_tvalid is low)");
        else
            $display("INFO query_tready first high at %0.3f ns", ready_rise);
        $display("INFO core cycles with X on grad_tdata or grad_tuser: %0d", data_x_cycles);
        $display("RESET X DONE");
        $finish;
    end

endmodule
