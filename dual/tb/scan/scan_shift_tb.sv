// Scan shift testbench for the sse_engine_dual gate netlist
// Written by scripts/dual_files.py from tb/scan/scan_shift_tb.sv with the cell named sse_engine_dual.
`timescale 1ns/1ps

module scan_shift_tb;

    // Chain lengths and the QN of every chain flop, by chain and position
    `include "scan_chains.vh"

    localparam integer PERIOD = 10;
    localparam integer PATTERN_LENGTH = MAX_LENGTH + 512;
    localparam integer REPORT_LIMIT = 5;

    reg          core_clk = 1'b0;
    reg          fabric_clk = 1'b0;
    reg          clock_run = 1'b0;
    reg          scan_en = 1'b1;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

    wire         query_tready;
    wire         refill_tready;
    wire [63:0]  grad_tdata;
    wire [15:0]  grad_tuser;
    wire         grad_tlast;
    wire         grad_tvalid;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;

    sse_engine_dual dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (1'b1),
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
        .grad_tready   (1'b0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hmastlock (1'b0),
        .ahb_hready    (1'b1),
        .ahb_hwdata    (32'd0),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Shift clocks
    // Both clocks run in phase at the shift period. The bench acts 2 ns after each
    // falling edge, so scan_in never moves near a rising edge.
    always begin
        #(PERIOD / 2);
        if (clock_run) begin
            core_clk = 1'b1;
            fabric_clk = 1'b1;
        end
        #(PERIOD / 2);
        core_clk = 1'b0;
        fabric_clk = 1'b0;
    end

    // Reference state
    // expected holds the bit that each position should carry, position 0 next to
    // scan_in. polarity is what each flop's QN shows for a 0, taken from the flush.
    reg [MAX_LENGTH-1:0] expected [0:7];
    reg [MAX_LENGTH-1:0] polarity [0:7];
    reg [MAX_LENGTH-1:0] mask [0:7];
    reg [7:0]            inversion;
    reg [31:0]           random_state [0:7];
    integer              state_errors [0:7];
    integer              output_errors [0:7];
    integer              cycle;
    integer              chain;
    integer              position;

    function [MAX_LENGTH-1:0] state_of(input integer index);
        state_of = chain_state[index*MAX_LENGTH +: MAX_LENGTH];
    endfunction

    // xorshift32, one stream per chain
    function [31:0] next_random(input [31:0] value);
        reg [31:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 17);
            next_random = mixed ^ (mixed << 5);
        end
    endfunction

    function [7:0] random_bits();
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                random_state[index] = next_random(random_state[index]);
                random_bits[index] = random_state[index][31];
            end
        end
    endfunction

    // first positions that differ
    task report_state(input integer index, input [MAX_LENGTH-1:0] seen, input [8*12-1:0] phase);
        integer bit_index;
        integer printed;
        begin
            printed = 0;
            for (bit_index = 0; bit_index < chain_length(index); bit_index = bit_index + 1) begin
                if ((seen[bit_index] ^ polarity[index][bit_index]) !== expected[index][bit_index]
                        && printed < REPORT_LIMIT) begin
                    $display("MISMATCH chain %0d cycle %0d state position %0d %0s %s %b got %b",
                             index, cycle, bit_index, phase, "expected",
                             expected[index][bit_index] ^ polarity[index][bit_index],
                             seen[bit_index]);
                    printed = printed + 1;
                end
            end
        end
    endtask

    // check every flop and scan_out, then shift once
    task shift(input [7:0] bits, input check, input [8*12-1:0] phase);
        reg [MAX_LENGTH-1:0] seen;
        reg [MAX_LENGTH-1:0] logical;
        reg                  wanted;
        integer              index;
        begin
            if (check) begin
                for (index = 0; index < 8; index = index + 1) begin
                    seen = state_of(index);
                    logical = (seen ^ polarity[index]) & mask[index];
                    if (logical !== (expected[index] & mask[index])) begin
                        if (state_errors[index] < REPORT_LIMIT)
                            report_state(index, seen, phase);
                        state_errors[index] = state_errors[index] + 1;
                    end
                    wanted = expected[index][chain_length(index) - 1] ^ inversion[index];
                    if (scan_out[index] !== wanted) begin
                        if (output_errors[index] < REPORT_LIMIT)
                            $display("MISMATCH chain %0d cycle %0d %s %0s %s %b got %b",
                                     index, cycle, "output position -1", phase, "expected",
                                     wanted, scan_out[index]);
                        output_errors[index] = output_errors[index] + 1;
                    end
                end
            end
            scan_in = bits;
            for (index = 0; index < 8; index = index + 1)
                expected[index] = {expected[index][MAX_LENGTH-2:0], bits[index]};
            cycle = cycle + 1;
            #(PERIOD);
        end
    endtask

    initial begin
        for (chain = 0; chain < 8; chain = chain + 1) begin
            expected[chain] = '0;
            polarity[chain] = '0;
            mask[chain] = '0;
            for (position = 0; position < chain_length(chain); position = position + 1)
                mask[chain][position] = 1'b1;
            random_state[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
            state_errors[chain] = 0;
            output_errors[chain] = 0;
        end
        inversion = 8'd0;
        cycle = 0;

        #2;
        clock_run = 1'b1;

        // flush zeros through every chain
        repeat (MAX_LENGTH + 8)
            shift(8'd0, 1'b0, "flush");

        // polarity
        // A chain flop inverts, and buffers or inverters between flops may add more, so
        // the value that each flop and each scan_out shows for a flushed 0 is taken as
        // its polarity. An X here means the flop or the output is not reached from scan_in.
        for (chain = 0; chain < 8; chain = chain + 1) begin
            polarity[chain] = state_of(chain) & mask[chain];
            inversion[chain] = scan_out[chain];
            for (position = 0; position < chain_length(chain); position = position + 1) begin
                if (polarity[chain][position] !== 1'b0 && polarity[chain][position] !== 1'b1) begin
                    if (state_errors[chain] < REPORT_LIMIT)
                        $display("MISMATCH chain %0d cycle %0d flush position %0d %s got %b",
                                 chain, cycle, position, "flush expected 0 or 1",
                                 polarity[chain][position]);
                    state_errors[chain] = state_errors[chain] + 1;
                end
            end
            if (inversion[chain] !== 1'b0 && inversion[chain] !== 1'b1) begin
                $display("MISMATCH chain %0d cycle %0d output position -1 %s got %b",
                         chain, cycle, "flush expected 0 or 1", inversion[chain]);
                output_errors[chain] = output_errors[chain] + 1;
            end
        end

        if ($test$plusargs("step")) begin
            // The four-state run shifts a step of ones instead, because a random stream
            // through every chain takes Icarus too long.
            repeat (MAX_LENGTH + 1)
                shift(8'hFF, 1'b1, "step");
        end else begin
            // random pattern longer than the longest chain, then enough bits to bring it out
            repeat (PATTERN_LENGTH + MAX_LENGTH)
                shift(random_bits(), 1'b1, "stream");

            // load, hold with the clocks stopped, unload
            repeat (MAX_LENGTH)
                shift(random_bits(), 1'b1, "load");
            clock_run = 1'b0;
            #(20 * PERIOD);
            scan_in = random_bits();
            #(20 * PERIOD);
            clock_run = 1'b1;
            repeat (MAX_LENGTH + 1)
                shift(random_bits(), 1'b1, "unload");
        end

        for (chain = 0; chain < 8; chain = chain + 1)
            $display("CHAIN %0d length %0d inversion %0d state_errors %0d output_errors %0d %0s",
                     chain, chain_length(chain), inversion[chain], state_errors[chain],
                     output_errors[chain],
                     (state_errors[chain] == 0 && output_errors[chain] == 0) ? "PASS" : "FAIL");
        $display("SCAN SHIFT DONE cycles %0d", cycle);
        $finish;
    end

endmodule
