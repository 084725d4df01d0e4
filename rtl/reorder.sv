// Reorder buffer of 32 entries in allocation order. An entry is allocated for the
// positive and for every draw, masked draws are complete at once, and the others when
// their logit arrives from a dot stream. Complete entries leave in order through an
// output register.
module reorder #(
    parameter int GATHER_STREAMS = 2
) (
    input  logic                         clock,
    input  logic                         reset,
    input  logic                         alloc_valid,
    output logic                         alloc_ready,
    output logic [4:0]                   alloc_index,
    input  logic [23:0]                  alloc_id,
    input  logic [15:0]                  alloc_log2q,
    input  logic                         alloc_masked,
    input  logic                         alloc_positive,
    input  logic                         alloc_tag,
    input  logic                         alloc_last,
    input  logic [GATHER_STREAMS-1:0]    z_valid,
    input  logic [32*GATHER_STREAMS-1:0] z,
    input  logic [5*GATHER_STREAMS-1:0]  z_index,
    output logic                         out_valid,
    input  logic                         out_ready,
    output logic [31:0]                  out_z,
    output logic [23:0]                  out_id,
    output logic [15:0]                  out_log2q,
    output logic                         out_masked,
    output logic                         out_positive,
    output logic                         out_tag,
    output logic                         out_last,
    output logic                         idle
);

    logic [31:0][31:0] entry_z;
    logic [31:0][23:0] entry_id;
    logic [31:0][15:0] entry_log2q;
    logic [31:0]       entry_masked;
    logic [31:0]       entry_positive;
    logic [31:0]       entry_tag;
    logic [31:0]       entry_last;
    logic [31:0]       entry_complete;

    logic [4:0]        write_pointer;
    logic [4:0]        read_pointer;
    logic [5:0]        count;
    logic              allocate;
    logic              release_head;

    assign alloc_ready  = count != 6'd32;
    assign alloc_index  = write_pointer;
    assign allocate     = alloc_valid && alloc_ready;
    assign release_head = count != 6'd0 && entry_complete[read_pointer] && (!out_valid || out_ready);

    // pointers and occupancy
    always_ff @(posedge clock) begin
        if (reset) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            count         <= 6'd0;
        end else begin
            if (allocate)
                write_pointer <= write_pointer + 5'd1;
            if (release_head)
                read_pointer <= read_pointer + 5'd1;
            count <= count + 6'(allocate) - 6'(release_head);
        end
    end

    // allocation fields
    always_ff @(posedge clock) begin
        if (allocate) begin
            entry_id[write_pointer]       <= alloc_id;
            entry_log2q[write_pointer]    <= alloc_log2q;
            entry_masked[write_pointer]   <= alloc_masked;
            entry_positive[write_pointer] <= alloc_positive;
            entry_tag[write_pointer]      <= alloc_tag;
            entry_last[write_pointer]     <= alloc_last;
        end
    end

    // Completion. An entry can only receive its logit after allocation, so the two
    // never meet on one entry.
    always_ff @(posedge clock) begin
        if (reset)
            entry_complete <= '0;
        else begin
            if (allocate)
                entry_complete[write_pointer] <= alloc_masked;
            for (int s = 0; s < GATHER_STREAMS; s++)
                if (z_valid[s])
                    entry_complete[z_index[5*s +: 5]] <= 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        for (int s = 0; s < GATHER_STREAMS; s++)
            if (z_valid[s])
                entry_z[z_index[5*s +: 5]] <= z[32*s +: 32];
    end

    // output register
    always_ff @(posedge clock) begin
        if (reset)
            out_valid <= 1'b0;
        else if (release_head)
            out_valid <= 1'b1;
        else if (out_ready)
            out_valid <= 1'b0;
    end

    always_ff @(posedge clock) begin
        if (release_head) begin
            out_z        <= entry_z[read_pointer];
            out_id       <= entry_id[read_pointer];
            out_log2q    <= entry_log2q[read_pointer];
            out_masked   <= entry_masked[read_pointer];
            out_positive <= entry_positive[read_pointer];
            out_tag      <= entry_tag[read_pointer];
            out_last     <= entry_last[read_pointer];
        end
    end

    assign idle = count == 6'd0 && !out_valid;

endmodule
