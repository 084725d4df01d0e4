// Alias sampler. Each draw reads the slot table twice, slot i for its alias and
// threshold and then the chosen slot for its ID and log2q, so draws start on even phase
// cycles and second reads fall on odd ones. Finished draws and each query's positive
// enter an eight-entry FIFO that allocates reorder entries in order and hands unmasked
// rows to the gather scheduler. A draw starts only when the FIFO is sure to have room.
module alias_sampler (
    input  logic         clock,
    input  logic         reset,

    input  logic [1:0]   entry_valid,
    input  logic [23:0]  positive_id_0,
    input  logic [23:0]  positive_id_1,
    input  logic [15:0]  positive_log2q_0,
    input  logic [15:0]  positive_log2q_1,
    input  logic         release_valid,
    input  logic         release_tag,

    input  logic         seed_pending,
    input  logic [63:0]  seed,
    output logic         seed_take,

    input  logic         refill_write_valid,
    input  logic [7:0]   refill_write_address,
    input  logic [127:0] refill_write_data,

    output logic         slot_enable,
    output logic         slot_write_enable,
    output logic [7:0]   slot_address,
    output logic [127:0] slot_write_data,
    input  logic [127:0] slot_read_data,

    output logic         alloc_valid,
    input  logic         alloc_ready,
    input  logic [4:0]   alloc_index,
    output logic [23:0]  alloc_id,
    output logic [15:0]  alloc_log2q,
    output logic         alloc_masked,
    output logic         alloc_positive,
    output logic         alloc_tag,
    output logic         alloc_last,

    output logic         push_valid,
    input  logic         push_ready,
    output logic         push_positive,
    output logic         push_tag,
    output logic [8:0]   push_slot,
    output logic [4:0]   push_index,

    output logic         last_allocated,
    output logic         last_allocated_tag,
    output logic         masked_draw,
    output logic         idle
);

    localparam int FIFO_DEPTH = 8;

    // Query sequencing
    logic       phase;
    logic       active;
    logic       sample_tag;
    logic [6:0] draw_count;
    logic [1:0] sampled;
    logic [3:0] occupancy;
    logic       startable;
    logic       start;
    logic       issue;
    logic       issue_last;
    logic       pop;

    assign startable = entry_valid[sample_tag] & ~sampled[sample_tag];

    always_comb begin
        seed_take = 1'b0;
        start = 1'b0;
        issue = 1'b0;
        if (!phase) begin
            if (active) begin
                issue = (occupancy < 4'(FIFO_DEPTH));
            end else if (startable) begin
                if (seed_pending) begin
                    seed_take = 1'b1;
                end else if (occupancy < 4'(FIFO_DEPTH - 1)) begin
                    start = 1'b1;
                    issue = 1'b1;
                end
            end
        end
    end

    assign issue_last = issue & (draw_count == 7'd127);

    always_ff @(posedge clock) begin
        if (reset) begin
            phase <= 1'b0;
            active <= 1'b0;
            sample_tag <= 1'b0;
            draw_count <= 7'd0;
            sampled <= 2'b00;
            occupancy <= 4'd0;
        end else begin
            phase <= ~phase;

            if (start)
                active <= 1'b1;
            else if (issue_last)
                active <= 1'b0;

            if (start)
                draw_count <= 7'd1;
            else if (issue)
                draw_count <= draw_count + 7'd1;

            if (issue_last)
                sample_tag <= ~sample_tag;

            for (int entry = 0; entry < 2; entry++) begin
                if (issue_last && sample_tag == entry[0])
                    sampled[entry] <= 1'b1;
                else if (release_valid && release_tag == entry[0])
                    sampled[entry] <= 1'b0;
            end

            occupancy <= occupancy + 4'(issue) + 4'(start) - 4'(pop);
        end
    end

    // Generator
    logic [23:0] draw_bits;

    xorshift64 u_xorshift (
        .clock     (clock),
        .load      (seed_take),
        .seed      (seed),
        .advance   (issue),
        .draw_bits (draw_bits)
    );

    // Draw pipeline
    // Stage 1 holds the read of slot i, stage 2 its registered entry, stage 3 the chosen
    // slot during its read, stage 4 the read data and stage 5 the mask compare.
    logic        stage1_valid;
    logic [8:0]  stage1_slot;
    logic [14:0] stage1_u;
    logic        stage1_tag;
    logic        stage1_last;

    logic        stage2_valid;
    logic [8:0]  stage2_slot;
    logic [14:0] stage2_u;
    logic        stage2_tag;
    logic        stage2_last;
    logic [8:0]  stage2_alias;
    logic [14:0] stage2_threshold;

    logic        stage3_valid;
    logic [8:0]  stage3_slot;
    logic        stage3_tag;
    logic        stage3_last;

    logic        stage4_valid;
    logic [8:0]  stage4_slot;
    logic        stage4_tag;
    logic        stage4_last;

    logic        stage5_valid;
    logic [8:0]  stage5_slot;
    logic        stage5_tag;
    logic        stage5_last;
    logic [23:0] stage5_id;
    logic [15:0] stage5_log2q;

    logic [23:0] first_entry;
    logic [39:0] second_entry;

    assign first_entry = stage1_slot[0] ? slot_read_data[127:104] : slot_read_data[63:40];
    assign second_entry = stage4_slot[0] ? slot_read_data[103:64] : slot_read_data[39:0];

    always_ff @(posedge clock) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
        end else begin
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
        end
    end

    always_ff @(posedge clock) begin
        stage1_slot <= draw_bits[23:15];
        stage1_u <= draw_bits[14:0];
        stage1_tag <= sample_tag;
        stage1_last <= issue_last;

        stage2_slot <= stage1_slot;
        stage2_u <= stage1_u;
        stage2_tag <= stage1_tag;
        stage2_last <= stage1_last;
        stage2_alias <= first_entry[8:0];
        stage2_threshold <= first_entry[23:9];

        stage3_slot <= (stage2_u < stage2_threshold) ? stage2_slot : stage2_alias;
        stage3_tag <= stage2_tag;
        stage3_last <= stage2_last;

        stage4_slot <= stage3_slot;
        stage4_tag <= stage3_tag;
        stage4_last <= stage3_last;

        stage5_slot <= stage4_slot;
        stage5_tag <= stage4_tag;
        stage5_last <= stage4_last;
        stage5_id <= second_entry[23:0];
        stage5_log2q <= second_entry[39:24];
    end

    // Slot table port
    // Refill writes only run once the sampler is idle, so they never meet a read.
    assign slot_enable = refill_write_valid | issue | stage3_valid;
    assign slot_write_enable = refill_write_valid;
    assign slot_write_data = refill_write_data;

    always_comb begin
        if (refill_write_valid)
            slot_address = refill_write_address;
        else if (stage3_valid)
            slot_address = stage3_slot[8:1];
        else
            slot_address = draw_bits[23:16];
    end

    // Positive delay
    // The positive of a query enters the FIFO one cycle before its first draw and one
    // cycle after the previous query's last draw, in the odd slot between them.
    logic [3:0] positive_valid;
    logic [3:0] positive_tag;

    always_ff @(posedge clock) begin
        if (reset)
            positive_valid <= 4'd0;
        else
            positive_valid <= {positive_valid[2:0], start};
    end

    always_ff @(posedge clock) begin
        positive_tag <= {positive_tag[2:0], sample_tag};
    end

    // Output FIFO
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  fifo_count;
    logic        fifo_write;
    logic        write_positive;
    logic        write_tag;
    logic        write_masked;
    logic [23:0] write_id;
    logic [15:0] write_log2q;
    logic [23:0] tag_positive_id;

    logic        fifo_positive [FIFO_DEPTH];
    logic        fifo_masked [FIFO_DEPTH];
    logic        fifo_last [FIFO_DEPTH];
    logic        fifo_tag [FIFO_DEPTH];
    logic [8:0]  fifo_slot [FIFO_DEPTH];
    logic [23:0] fifo_id [FIFO_DEPTH];
    logic [15:0] fifo_log2q [FIFO_DEPTH];

    assign write_positive = positive_valid[3];
    assign write_tag = write_positive ? positive_tag[3] : stage5_tag;
    assign fifo_write = write_positive | stage5_valid;
    assign tag_positive_id = stage5_tag ? positive_id_1 : positive_id_0;
    assign write_masked = ~write_positive & (stage5_id == tag_positive_id);

    always_comb begin
        if (write_positive) begin
            write_id = positive_tag[3] ? positive_id_1 : positive_id_0;
            write_log2q = positive_tag[3] ? positive_log2q_1 : positive_log2q_0;
        end else begin
            write_id = stage5_id;
            write_log2q = stage5_log2q;
        end
    end

    always_ff @(posedge clock) begin
        if (fifo_write) begin
            fifo_positive[write_pointer] <= write_positive;
            fifo_masked[write_pointer] <= write_masked;
            fifo_last[write_pointer] <= ~write_positive & stage5_last;
            fifo_tag[write_pointer] <= write_tag;
            fifo_slot[write_pointer] <= stage5_slot;
            fifo_id[write_pointer] <= write_id;
            fifo_log2q[write_pointer] <= write_log2q;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (fifo_write)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            fifo_count <= fifo_count + 4'(fifo_write) - 4'(pop);
        end
    end

    // Allocation
    logic head_valid;
    logic handshake;

    assign head_valid = (fifo_count != 4'd0);
    assign alloc_positive = fifo_positive[read_pointer];
    assign alloc_masked = fifo_masked[read_pointer];
    assign alloc_last = fifo_last[read_pointer];
    assign alloc_tag = fifo_tag[read_pointer];
    assign alloc_id = fifo_id[read_pointer];
    assign alloc_log2q = fifo_log2q[read_pointer];
    assign alloc_valid = head_valid & (alloc_masked | push_ready);

    assign handshake = alloc_valid & alloc_ready;
    assign pop = handshake;

    assign push_valid = handshake & ~alloc_masked;
    assign push_positive = alloc_positive;
    assign push_tag = alloc_tag;
    assign push_slot = fifo_slot[read_pointer];
    assign push_index = alloc_index;

    assign last_allocated = handshake & alloc_last;
    assign last_allocated_tag = alloc_tag;
    assign masked_draw = handshake & alloc_masked;

    assign idle = ~active & ~startable & (occupancy == 4'd0);

endmodule
