// Reset synchronizer with an immediate-assert output and a fully synchronous output.
// port_reset_n asserts at once through the kit's asynchronous-reset flops and releases
// after two clock edges. reset asserts and releases two edges after reset_n changes.
// Both outputs are held inactive in scan shift.
module reset_sync (
    input  logic clock,
    input  logic reset_n,
    input  logic scan_enable,
    output logic port_reset_n,
    output logic reset
);

    // Immediate-assert chain
    // The first flop clears (QN high) and the second sets (QN low) during reset, so the
    // second QN is the active-low output without an inverter.
    logic first_qn;
    logic second_qn;

    DFFASRHQNx1_ASAP7_75t_L u_immediate_first (
        .CLK    (clock),
        .D      (1'b1),
        .RESETN (reset_n),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_immediate_second (
        .CLK    (clock),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (reset_n),
        .QN     (second_qn)
    );

    assign port_reset_n = second_qn | scan_enable;

    // Synchronous chain
    logic sync_first;
    logic sync_second;

    always_ff @(posedge clock) begin
        sync_first <= reset_n;
        sync_second <= sync_first;
    end

    assign reset = ~sync_second & ~scan_enable;

endmodule
