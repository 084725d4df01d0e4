// Behavioural models of the two kit cells that the RTL instantiates, for the grade's clock
// stand-in (the locked bench's own runs take theirs from the sign-off command).
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
    logic enable_latched;
    always_latch
        if (!CLK)
            enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output wire QN, input wire CLK, input wire D, input wire RESETN,
                                input wire SETN);
    logic state;
    always @(posedge CLK or negedge SETN or negedge RESETN)
        if (!SETN)
            state <= 1'b1;
        else if (!RESETN)
            state <= 1'b0;
        else
            state <= D;
    assign QN = ~state;
endmodule
