// Refill port. Once refill_tvalid is seen we block new query packets, wait until every
// query already taken has finished its slot-table and row reads, and then take the whole
// packet up to its tlast. Each word is routed from the input register to a row bank or
// to the slot table in the following cycle.
module refill_in (
    input  logic         clock,
    input  logic         reset,
    input  logic         port_reset_n,

    input  logic [127:0] refill_tdata,
    // refill_tuser[11] is ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0]  refill_tuser,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         refill_tlast,
    input  logic         refill_tvalid,
    output logic         refill_tready,

    input  logic         drain_done,
    output logic         query_block,
    output logic         refill_active,

    output logic         slot_write_valid,
    output logic [7:0]   slot_write_address,
    output logic         bank_write_valid,
    output logic [2:0]   bank_write_bank,
    output logic [7:0]   bank_write_address,
    output logic [127:0] write_data,

    output logic         address_error
);

    // Pending and active phases
    // refill_tready is the active-phase flop itself, so it takes the port reset.
    logic pending;
    logic accept;
    logic ready_next;

    assign accept = refill_tvalid & refill_tready;

    always_ff @(posedge clock) begin
        if (reset)
            pending <= 1'b0;
        else if (pending && drain_done)
            pending <= 1'b0;
        else if (refill_tvalid && !refill_tready)
            pending <= 1'b1;
    end

    assign ready_next = ~reset
                      & ((pending & drain_done)
                         | (refill_tready & ~(accept & refill_tlast)));

    always_ff @(posedge clock or negedge port_reset_n) begin
        if (!port_reset_n)
            refill_tready <= 1'b0;
        else
            refill_tready <= ready_next;
    end

    assign query_block = refill_tvalid | pending | refill_tready;
    assign refill_active = pending | refill_tready;

    // Input register
    logic        in_valid;
    logic        in_slot_target;
    logic [10:0] in_address;

    always_ff @(posedge clock) begin
        if (reset)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    always_ff @(posedge clock) begin
        write_data <= refill_tdata;
        in_slot_target <= refill_tuser[12];
        in_address <= refill_tuser[10:0];
    end

    // Word routing
    // Row r = address >> 2 sits in bank r mod 8 at 4 * (r >> 3) + word.
    logic slot_in_range;

    assign slot_in_range = (in_address[10:8] == 3'd0);

    assign slot_write_valid = in_valid & in_slot_target & slot_in_range;
    assign slot_write_address = in_address[7:0];
    assign bank_write_valid = in_valid & ~in_slot_target;
    assign bank_write_bank = in_address[4:2];
    assign bank_write_address = {in_address[10:5], in_address[1:0]};
    assign address_error = in_valid & in_slot_target & ~slot_in_range;

endmodule
