// Four-phase request and acknowledge crossing with data held on the source side.
// The destination samples destination_data while destination_valid is high, which can
// only happen two synchronizer stages after the held data was last written.
module cdc_handshake #(
    parameter int WIDTH = 1
) (
    input  logic             source_clock,
    input  logic             source_reset,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,

    input  logic             destination_clock,
    input  logic             destination_reset,
    output logic             destination_valid,
    output logic [WIDTH-1:0] destination_data
);

    // Source side
    logic             request;
    logic             acknowledge_synced;
    logic [WIDTH-1:0] held_data;

    assign source_ready = ~request & ~acknowledge_synced;

    always_ff @(posedge source_clock) begin
        if (source_reset)
            request <= 1'b0;
        else if (source_valid && source_ready)
            request <= 1'b1;
        else if (acknowledge_synced)
            request <= 1'b0;
    end

    always_ff @(posedge source_clock) begin
        if (source_valid && source_ready)
            held_data <= source_data;
    end

    // Destination side
    logic acknowledge;
    logic request_synced;

    sync_2ff u_request_sync (
        .clock    (destination_clock),
        .data_in  (request),
        .data_out (request_synced)
    );

    always_ff @(posedge destination_clock) begin
        if (destination_reset)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_synced;
    end

    assign destination_valid = request_synced & ~acknowledge & ~destination_reset;
    assign destination_data = held_data;

    sync_2ff u_acknowledge_sync (
        .clock    (source_clock),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

endmodule
