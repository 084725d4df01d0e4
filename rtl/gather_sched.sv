// Gather scheduler. Up to eight pending rows wait in age order, each with its slot,
// query tag and reorder index. A stream that is free in the next cycle takes the oldest
// row whose bank no other stream reads in that cycle and then reads it for four
// consecutive cycles; positive rows come from the query buffer and need no bank.
// Conflict stalls are counted per query, and a query is closed in query order once its
// last row has been read, which reports its stall count and frees its buffer entry.
module gather_sched #(
    parameter int GATHER_STREAMS = 2
) (
    input  logic                        clock,
    input  logic                        reset,

    input  logic                        push_valid,
    output logic                        push_ready,
    input  logic                        push_positive,
    input  logic                        push_tag,
    input  logic [8:0]                  push_slot,
    input  logic [4:0]                  push_index,

    input  logic                        last_allocated,
    input  logic                        last_allocated_tag,

    output logic [GATHER_STREAMS-1:0]   read_valid,
    output logic [GATHER_STREAMS-1:0]   read_positive,
    output logic [GATHER_STREAMS-1:0]   read_tag,
    output logic [9*GATHER_STREAMS-1:0] read_slot,
    output logic [2*GATHER_STREAMS-1:0] read_beat,
    output logic [5*GATHER_STREAMS-1:0] read_index,

    output logic                        stall_valid,
    output logic [12:0]                 stall_count,
    output logic [1:0]                  stall_increment,

    output logic                        release_valid,
    output logic                        release_tag,

    output logic                        idle
);

    localparam int DEPTH = 8;

    // Pending rows, entry 0 oldest
    logic       pending_valid [DEPTH];
    logic       pending_positive [DEPTH];
    logic       pending_tag [DEPTH];
    logic [8:0] pending_slot [DEPTH];
    logic [4:0] pending_index [DEPTH];
    logic [3:0] pending_count;
    logic [DEPTH-1:0] pending_valid_vector;

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++)
            pending_valid_vector[entry] = pending_valid[entry];
    end

    assign push_ready = (pending_count != 4'(DEPTH));

    // Streams free in the next cycle and banks still busy then
    logic [GATHER_STREAMS-1:0] stream_free;
    logic [7:0]                busy_banks;

    always_comb begin
        busy_banks = 8'd0;
        for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
            stream_free[stream] = ~read_valid[stream] | (read_beat[2*stream +: 2] == 2'd3);
            if (!stream_free[stream] && !read_positive[stream])
                busy_banks[read_slot[9*stream +: 3]] = 1'b1;
        end
    end

    // Rows that share a bank, for masking the later picks of a cycle
    logic [DEPTH-1:0] blocks [DEPTH];

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            for (int other = 0; other < DEPTH; other++) begin
                blocks[entry][other] = (entry == other)
                                     | (~pending_positive[entry] & ~pending_positive[other]
                                        & (pending_slot[entry][2:0] == pending_slot[other][2:0]));
            end
        end
    end

    // Picks, in stream order, each the oldest row left that it may take
    logic [DEPTH-1:0]          eligible [GATHER_STREAMS + 1];
    logic [DEPTH-1:0]          pick [GATHER_STREAMS];
    logic [GATHER_STREAMS-1:0] pick_valid;
    logic [2:0]                pick_entry [GATHER_STREAMS];
    logic [DEPTH-1:0]          taken;

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++)
            eligible[0][entry] = pending_valid[entry]
                               & (pending_positive[entry] | ~busy_banks[pending_slot[entry][2:0]]);
        taken = '0;
        for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
            pick[stream] = '0;
            pick_entry[stream] = 3'd0;
            for (int entry = DEPTH - 1; entry >= 0; entry--) begin
                if (eligible[stream][entry]) begin
                    pick[stream] = '0;
                    pick[stream][entry] = stream_free[stream];
                    pick_entry[stream] = 3'(entry);
                end
            end
            pick_valid[stream] = |pick[stream];
            eligible[stream + 1] = eligible[stream];
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (pick[stream][entry])
                    eligible[stream + 1] = eligible[stream + 1] & ~blocks[entry];
            end
            taken = taken | pick[stream];
        end
    end

    // Conflict stalls
    logic [DEPTH-1:0] left;
    logic [1:0]       stall_add;
    logic             stall_tag;

    assign left = pending_valid_vector & ~taken;

    always_comb begin
        stall_add = 2'd0;
        for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
            if (stream_free[stream] && !pick_valid[stream] && |left)
                stall_add = stall_add + 2'd1;
        end
    end

    // Stalls go to the query of the oldest row left after the picks.
    always_comb begin
        stall_tag = 1'b0;
        for (int entry = DEPTH - 1; entry >= 0; entry--) begin
            if (left[entry])
                stall_tag = pending_tag[entry];
        end
    end

    // Queue update
    // A kept row moves down by the number of rows taken below it, at most one per stream,
    // and the new row goes in above the kept ones.
    logic [1:0] taken_below [DEPTH];
    logic [3:0] taken_count;
    logic [3:0] kept_count;

    logic       next_valid [DEPTH];
    logic       next_positive [DEPTH];
    logic       next_tag [DEPTH];
    logic [8:0] next_slot [DEPTH];
    logic [4:0] next_index [DEPTH];

    always_comb begin
        taken_count = 4'd0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            taken_below[entry] = taken_count[1:0];
            taken_count = taken_count + 4'(taken[entry]);
        end
        kept_count = pending_count - taken_count;
    end

    always_comb begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            next_valid[slot] = 1'b0;
            next_positive[slot] = push_positive;
            next_tag[slot] = push_tag;
            next_slot[slot] = push_slot;
            next_index[slot] = push_index;
            if (push_valid && kept_count == 4'(slot))
                next_valid[slot] = 1'b1;
            for (int shift = 0; shift <= GATHER_STREAMS; shift++) begin
                if (slot + shift < DEPTH) begin
                    if (left[slot + shift] && taken_below[slot + shift] == 2'(shift)) begin
                        next_valid[slot] = 1'b1;
                        next_positive[slot] = pending_positive[slot + shift];
                        next_tag[slot] = pending_tag[slot + shift];
                        next_slot[slot] = pending_slot[slot + shift];
                        next_index[slot] = pending_index[slot + shift];
                    end
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            for (int entry = 0; entry < DEPTH; entry++)
                pending_valid[entry] <= 1'b0;
            pending_count <= 4'd0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++)
                pending_valid[entry] <= next_valid[entry];
            pending_count <= kept_count + 4'(push_valid);
        end
    end

    always_ff @(posedge clock) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            pending_positive[entry] <= next_positive[entry];
            pending_tag[entry] <= next_tag[entry];
            pending_slot[entry] <= next_slot[entry];
            pending_index[entry] <= next_index[entry];
        end
    end

    // Stream read registers
    always_ff @(posedge clock) begin
        if (reset) begin
            read_valid <= '0;
            read_beat <= '0;
        end else begin
            for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
                if (stream_free[stream]) begin
                    read_valid[stream] <= pick_valid[stream];
                    read_beat[2*stream +: 2] <= 2'd0;
                end else begin
                    read_beat[2*stream +: 2] <= read_beat[2*stream +: 2] + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
            if (stream_free[stream] && pick_valid[stream]) begin
                read_positive[stream] <= pending_positive[pick_entry[stream]];
                read_tag[stream] <= pending_tag[pick_entry[stream]];
                read_slot[9*stream +: 9] <= pending_slot[pick_entry[stream]];
                read_index[5*stream +: 5] <= pending_index[pick_entry[stream]];
            end
        end
    end

    // Query close
    // The query at close_tag is complete once its last draw is allocated and no pending
    // row or stream read of its tag is left.
    logic        close_tag;
    logic [1:0]  allocated;
    logic [12:0] tag_stalls [2];
    logic        tag_busy;
    logic        close;

    always_comb begin
        tag_busy = 1'b0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (pending_valid[entry] && pending_tag[entry] == close_tag)
                tag_busy = 1'b1;
        end
        for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
            if (read_valid[stream] && read_tag[stream] == close_tag)
                tag_busy = 1'b1;
        end
    end

    assign close = allocated[close_tag] & ~tag_busy;

    always_ff @(posedge clock) begin
        if (reset) begin
            close_tag <= 1'b0;
            allocated <= 2'b00;
            tag_stalls[0] <= 13'd0;
            tag_stalls[1] <= 13'd0;
            stall_valid <= 1'b0;
            stall_increment <= 2'd0;
        end else begin
            stall_valid <= close;
            stall_increment <= stall_add;
            if (close)
                close_tag <= ~close_tag;
            for (int tag = 0; tag < 2; tag++) begin
                if (last_allocated && last_allocated_tag == tag[0])
                    allocated[tag] <= 1'b1;
                else if (close && close_tag == tag[0])
                    allocated[tag] <= 1'b0;

                if (close && close_tag == tag[0]) begin
                    tag_stalls[tag] <= 13'd0;
                end else if (stall_add != 2'd0 && stall_tag == tag[0]) begin
                    if ({1'b0, tag_stalls[tag]} + 14'(stall_add) > 14'd8191)
                        tag_stalls[tag] <= 13'd8191;
                    else
                        tag_stalls[tag] <= tag_stalls[tag] + 13'(stall_add);
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        if (close)
            stall_count <= tag_stalls[close_tag];
    end

    // Buffer entry release
    // Delayed by two cycles so that it lands after the last beat has passed the bank
    // mux and entered its dot stream.
    logic release_delay_valid;
    logic release_delay_tag;

    always_ff @(posedge clock) begin
        if (reset) begin
            release_delay_valid <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            release_delay_valid <= close;
            release_valid <= release_delay_valid;
        end
    end

    always_ff @(posedge clock) begin
        release_delay_tag <= close_tag;
        release_tag <= release_delay_tag;
    end

    assign idle = (pending_count == 4'd0) & ~|read_valid;

endmodule
