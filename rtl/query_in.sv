// Query port, input register and the two-entry query buffer. The port state machine
// follows the handshakes themselves, so the query_tready flop already knows what the beat
// just taken was. At a packet boundary we raise query_tready only after query_tvalid has
// been seen, which lets a refill_tvalid that rises with it go first. Each packet reserves
// an entry with its beat 0, and entries fill and free in query order.
module query_in (
    input  logic         clock,
    input  logic         reset,
    input  logic         port_reset_n,
    input  logic         scan_enable,

    input  logic [511:0] query_tdata,
    input  logic [39:0]  query_tuser,
    input  logic         query_tlast,
    input  logic         query_tvalid,
    output logic         query_tready,

    input  logic         accept_enable,
    input  logic         refill_block,
    input  logic         refill_active,

    input  logic         release_valid,
    input  logic         release_tag,

    output logic [1:0]   entry_valid,
    output logic [511:0] query_vector_0,
    output logic [511:0] query_vector_1,
    output logic [511:0] positive_row_0,
    output logic [511:0] positive_row_1,
    output logic [23:0]  positive_id_0,
    output logic [23:0]  positive_id_1,
    output logic [15:0]  positive_log2q_0,
    output logic [15:0]  positive_log2q_1,

    output logic         framing_error,
    output logic         port_idle,
    output logic         idle
);

    typedef enum logic [1:0] {
        PORT_BOUNDARY = 2'd0,
        PORT_BEAT1    = 2'd1,
        PORT_DISCARD  = 2'd2
    } port_state_t;

    typedef enum logic [1:0] {
        BEAT_VECTOR   = 2'd0,
        BEAT_POSITIVE = 2'd1,
        BEAT_DROP     = 2'd2
    } beat_kind_t;

    // Port state
    port_state_t port_state;
    port_state_t port_state_next;
    beat_kind_t  beat_kind_next;
    logic        beat_error_next;
    logic        accept;
    logic [1:0]  reserved;
    logic [1:0]  reserved_next;
    logic        reserve;
    logic        unreserve;

    assign accept = query_tvalid & query_tready;

    always_comb begin
        port_state_next = port_state;
        beat_kind_next = BEAT_DROP;
        beat_error_next = 1'b0;
        reserve = 1'b0;
        unreserve = 1'b0;
        if (accept) begin
            case (port_state)
                PORT_BOUNDARY: begin
                    if (query_tlast) begin
                        beat_error_next = 1'b1;
                    end else begin
                        beat_kind_next = BEAT_VECTOR;
                        port_state_next = PORT_BEAT1;
                        reserve = 1'b1;
                    end
                end
                PORT_BEAT1: begin
                    if (query_tlast) begin
                        beat_kind_next = BEAT_POSITIVE;
                        port_state_next = PORT_BOUNDARY;
                    end else begin
                        beat_error_next = 1'b1;
                        port_state_next = PORT_DISCARD;
                        unreserve = 1'b1;
                    end
                end
                default: begin
                    if (query_tlast)
                        port_state_next = PORT_BOUNDARY;
                end
            endcase
        end
    end

    always_comb begin
        reserved_next = reserved;
        if (reserve)
            reserved_next = reserved_next + 2'd1;
        if (unreserve)
            reserved_next = reserved_next - 2'd1;
        if (release_valid)
            reserved_next = reserved_next - 2'd1;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            port_state <= PORT_BOUNDARY;
            reserved <= 2'd0;
        end else begin
            port_state <= port_state_next;
            reserved <= reserved_next;
        end
    end

    // Port ready
    // Mid-packet beats are always taken. A new packet needs a free entry, no hold and a
    // query_tvalid that has waited one cycle.
    logic ready_next;

    assign ready_next = ~reset
                      & ((port_state_next != PORT_BOUNDARY)
                         | (accept_enable & ~refill_block & (reserved_next != 2'd2)
                            & query_tvalid & ~accept));

    always_ff @(posedge clock or negedge port_reset_n) begin
        if (!port_reset_n)
            query_tready <= 1'b0;
        else
            query_tready <= ready_next;
    end

    // Input register
    logic         in_valid;
    beat_kind_t   in_kind;
    logic [511:0] in_data;
    logic [39:0]  in_user;

    always_ff @(posedge clock) begin
        if (reset) begin
            in_valid <= 1'b0;
            in_kind <= BEAT_DROP;
            framing_error <= 1'b0;
        end else begin
            in_valid <= accept;
            in_kind <= beat_kind_next;
            framing_error <= beat_error_next;
        end
    end

    always_ff @(posedge clock) begin
        in_data <= query_tdata;
        in_user <= query_tuser;
    end

    // Refill deferral
    // A packet whose beat 0 is taken in the cycle in which refill_tvalid is first seen
    // belongs after the refill, so its entry is held from the sampler until the refill
    // packet has ended.
    logic       packet_deferred;
    logic [1:0] entry_filled;
    logic [1:0] entry_held;

    always_ff @(posedge clock) begin
        if (reset)
            packet_deferred <= 1'b0;
        else if (reserve)
            packet_deferred <= refill_block;
    end

    assign entry_valid = entry_filled & ~entry_held;

    // Buffer writes
    logic       fill_tag;
    logic [1:0] write_vector;
    logic [1:0] write_positive;

    always_comb begin
        write_vector = 2'b00;
        write_positive = 2'b00;
        if (in_valid && in_kind == BEAT_VECTOR)
            write_vector[fill_tag] = 1'b1;
        if (in_valid && in_kind == BEAT_POSITIVE)
            write_positive[fill_tag] = 1'b1;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            fill_tag <= 1'b0;
            entry_filled <= 2'b00;
            entry_held <= 2'b00;
        end else begin
            if (|write_positive)
                fill_tag <= ~fill_tag;
            for (int entry = 0; entry < 2; entry++) begin
                if (write_positive[entry])
                    entry_filled[entry] <= 1'b1;
                else if (release_valid && release_tag == entry[0])
                    entry_filled[entry] <= 1'b0;

                if (write_positive[entry])
                    entry_held[entry] <= packet_deferred;
                else if (!refill_active)
                    entry_held[entry] <= 1'b0;
            end
        end
    end

    // Entry storage, one clock gate per entry and beat
    logic [3:0] load_clock;

    clock_gate u_gate_vector_0 (
        .clock       (clock),
        .enable      (write_vector[0]),
        .test_enable (scan_enable),
        .gated_clock (load_clock[0])
    );

    clock_gate u_gate_positive_0 (
        .clock       (clock),
        .enable      (write_positive[0]),
        .test_enable (scan_enable),
        .gated_clock (load_clock[1])
    );

    clock_gate u_gate_vector_1 (
        .clock       (clock),
        .enable      (write_vector[1]),
        .test_enable (scan_enable),
        .gated_clock (load_clock[2])
    );

    clock_gate u_gate_positive_1 (
        .clock       (clock),
        .enable      (write_positive[1]),
        .test_enable (scan_enable),
        .gated_clock (load_clock[3])
    );

    always_ff @(posedge load_clock[0]) begin
        query_vector_0 <= in_data;
    end

    always_ff @(posedge load_clock[1]) begin
        positive_row_0 <= in_data;
        positive_id_0 <= in_user[23:0];
        positive_log2q_0 <= in_user[39:24];
    end

    always_ff @(posedge load_clock[2]) begin
        query_vector_1 <= in_data;
    end

    always_ff @(posedge load_clock[3]) begin
        positive_row_1 <= in_data;
        positive_id_1 <= in_user[23:0];
        positive_log2q_1 <= in_user[39:24];
    end

    // Status
    assign port_idle = (port_state == PORT_BOUNDARY) & ~in_valid;
    assign idle = port_idle & (reserved == 2'd0);

endmodule
