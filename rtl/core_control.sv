// Core side of the register crossings. It applies each configuration transfer, keeps a
// new seed pending until the sampler loads it at a query boundary, holds each error as a
// level until the fabric side acknowledges it, and keeps the counters that are sent as a
// snapshot whenever the previous snapshot has been acknowledged.
module core_control (
    input  logic         clock,
    input  logic         reset,
    input  logic         scan_enable,
    input  logic         fabric_reset_n_synced,
    output logic         crossing_reset,

    input  logic         config_valid,
    input  logic [65:0]  config_data,
    output logic         core_ready,
    output logic         hold_queries,
    output logic         seed_pending,
    output logic [63:0]  seed,
    input  logic         seed_take,

    input  logic         framing_error,
    input  logic         address_error,
    output logic [1:0]   error_level,
    input  logic [1:0]   error_acknowledge,

    input  logic         summary_sent,
    input  logic [1:0]   stall_increment,
    input  logic         masked_draw,
    input  logic         refill_active,
    input  logic         idle,

    output logic         status_valid,
    output logic [98:0]  status_data
);

    // Crossing reset
    // A fabric reset clears the core's own request and acknowledge flops as well.
    assign crossing_reset = reset | (~fabric_reset_n_synced & ~scan_enable);

    // Configuration
    logic config_seed_new;

    assign config_seed_new = config_valid & config_data[65];

    always_ff @(posedge clock) begin
        if (reset) begin
            core_ready <= 1'b0;
            hold_queries <= 1'b0;
            seed_pending <= 1'b0;
        end else begin
            if (config_valid) begin
                core_ready <= 1'b1;
                hold_queries <= config_data[64];
            end
            if (config_seed_new)
                seed_pending <= 1'b1;
            else if (seed_take)
                seed_pending <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (config_seed_new)
            seed <= config_data[63:0];
    end

    // Error levels
    // An event while the level waits for its acknowledge is covered by that level. An
    // event after the acknowledge has arrived is kept and raises the level again once
    // the handshake has returned to idle.
    logic [1:0] error_event;
    logic [1:0] error_pending;
    logic [1:0] acknowledge_synced;

    assign error_event = {address_error, framing_error};

    sync_2ff u_framing_acknowledge_sync (
        .clock    (clock),
        .data_in  (error_acknowledge[0]),
        .data_out (acknowledge_synced[0])
    );

    sync_2ff u_address_acknowledge_sync (
        .clock    (clock),
        .data_in  (error_acknowledge[1]),
        .data_out (acknowledge_synced[1])
    );

    always_ff @(posedge clock) begin
        if (crossing_reset) begin
            error_level <= 2'b00;
            error_pending <= 2'b00;
        end else begin
            for (int error = 0; error < 2; error++) begin
                if (!error_level[error] && !acknowledge_synced[error]) begin
                    error_level[error] <= error_event[error] | error_pending[error];
                    error_pending[error] <= 1'b0;
                end else begin
                    if (error_level[error] && acknowledge_synced[error])
                        error_level[error] <= 1'b0;
                    if (error_event[error] && acknowledge_synced[error])
                        error_pending[error] <= 1'b1;
                end
            end
        end
    end

    // Counters
    logic [31:0] query_count;
    logic [31:0] stall_count;
    logic [31:0] masked_count;

    always_ff @(posedge clock) begin
        if (reset) begin
            query_count <= 32'd0;
            stall_count <= 32'd0;
            masked_count <= 32'd0;
        end else begin
            query_count <= query_count + 32'(summary_sent);
            stall_count <= stall_count + 32'(stall_increment);
            masked_count <= masked_count + 32'(masked_draw);
        end
    end

    // Snapshot, sent whenever the crossing is free
    assign status_valid = ~crossing_reset;
    assign status_data = {idle, refill_active, core_ready, query_count, stall_count, masked_count};

endmodule
