// Gradient pass. When a query's LSE2 arrives, its positive pair, LSE and loss are
// formed at once and queued with its stall count, so nothing of the query is held
// elsewhere while three queries are live. The second pass then reads the query's 128
// logit buffer entries, turns each into p = 2^(x - LSE2) in BF16, and emits the pairs,
// the positive pair and the summary beat. Reads are issued only against free places in
// the pair FIFO, so a stalled output stops the reads and nothing in flight is lost.
module grad_pass (
    input  logic        clock,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic        result_valid,
    output logic        result_ready,
    input  logic        result_tag,
    input  logic [26:0] result_lse2,
    input  logic [26:0] result_log2t,
    input  logic        result_t_empty,
    input  logic [25:0] result_x_pos,
    input  logic [23:0] result_pos_id,
    output logic        read_valid,
    input  logic        read_ready,
    output logic        read_tag,
    output logic [6:0]  read_entry,
    input  logic        read_data_valid,
    input  logic [23:0] read_id,
    input  logic [25:0] read_x,
    input  logic        read_masked,
    input  logic        stall_valid,
    input  logic [12:0] stall_count,
    output logic        beat_valid,
    input  logic        beat_ready,
    output logic [63:0] beat_data,
    output logic [15:0] beat_user,
    output logic        beat_last,
    output logic        idle
);

    localparam int SUMMARY_STEPS = 6;
    localparam int EXP_LATENCY   = 4;
    localparam int PAIR_PLACES   = 8;

    logic                     pass_clock;
    logic                     busy;

    logic [3:0][12:0]         stall_queue;
    logic [1:0]               stall_head;
    logic [1:0]               stall_tail;
    logic [2:0]               stall_queued;
    logic                     accept;

    logic [SUMMARY_STEPS-1:0] summary_step;
    logic                     summary_tag;
    logic signed [26:0]       summary_lse2;
    logic signed [26:0]       summary_log2t;
    logic                     summary_t_empty;
    logic signed [25:0]       summary_x_pos;
    logic [23:0]              summary_pos_id;
    logic [12:0]              summary_stall;
    logic signed [27:0]       positive_difference;
    logic signed [27:0]       loss_difference;
    logic signed [27:0]       positive_d;
    logic signed [27:0]       loss_d;
    logic signed [27:0]       fixed_value;
    logic [31:0]              fixed_result;
    logic [31:0]              lse_held;
    logic [15:0]              positive_magnitude;

    logic [3:0]               query_tag;
    logic [3:0][26:0]         query_lse2;
    logic [3:0][23:0]         query_pos_id;
    logic [3:0][15:0]         query_pos_p;
    logic [3:0][31:0]         query_lse;
    logic [3:0][31:0]         query_loss;
    logic [3:0][12:0]         query_stall;
    logic [2:0]               query_write;
    logic [2:0]               query_read;
    logic [2:0]               query_emit;
    logic [1:0]               query_return;
    logic [2:0]               queued;

    logic [6:0]               read_count;
    logic [6:0]               return_count;
    logic [3:0]               reserved;
    logic                     read_take;

    logic                     pair_valid_0;
    logic [23:0]              pair_id_0;
    logic signed [25:0]       pair_x_0;
    logic                     pair_masked_0;
    logic signed [26:0]       pair_lse2_0;
    logic signed [27:0]       pair_difference;
    logic signed [27:0]       pair_d;
    logic [EXP_LATENCY:0]     pair_valid;
    logic [EXP_LATENCY:0][23:0] pair_id;
    logic [EXP_LATENCY:0]     pair_masked;
    logic [15:0]              pair_p;

    logic [PAIR_PLACES-1:0][40:0] pair_fifo;
    logic [2:0]               pair_head;
    logic [2:0]               pair_tail;
    logic [3:0]               pair_count;
    logic                     pair_push;
    logic                     pair_pop;

    logic [7:0]               emit_count;
    logic                     load;
    logic                     offer;
    logic [63:0]              offer_data;
    logic [15:0]              offer_user;
    logic [40:0]              pair_front;
    logic [1:0]               emit_slot;

    // clock gate
    assign busy = (|summary_step) || queued != 3'd0 || beat_valid;

    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (reset | result_valid | stall_valid | busy),
        .test_enable (scan_enable),
        .gated_clock (pass_clock)
    );

    // stall counts in query order
    assign result_ready = summary_step == '0 && queued != 3'd4 && stall_queued != 3'd0;
    assign accept       = result_valid && result_ready;

    always_ff @(posedge pass_clock) begin
        if (reset) begin
            stall_head   <= 2'd0;
            stall_tail   <= 2'd0;
            stall_queued <= 3'd0;
        end else begin
            if (stall_valid)
                stall_tail <= stall_tail + 2'd1;
            if (accept)
                stall_head <= stall_head + 2'd1;
            stall_queued <= stall_queued + 3'(stall_valid) - 3'(accept);
        end
    end

    always_ff @(posedge pass_clock) begin
        if (stall_valid)
            stall_queue[stall_tail] <= stall_count;
    end

    // summary of a new result
    always_ff @(posedge pass_clock) begin
        if (reset)
            summary_step <= '0;
        else
            summary_step <= {summary_step[SUMMARY_STEPS-2:0], accept};
    end

    always_ff @(posedge pass_clock) begin
        if (accept) begin
            summary_tag     <= result_tag;
            summary_lse2    <= result_lse2;
            summary_log2t   <= result_log2t;
            summary_t_empty <= result_t_empty;
            summary_x_pos   <= result_x_pos;
            summary_pos_id  <= result_pos_id;
            summary_stall   <= stall_queue[stall_head];
        end
    end

    assign positive_difference = 28'(summary_log2t) - 28'(summary_lse2);
    assign loss_difference     = 28'(summary_lse2) - 28'(summary_x_pos);

    always_ff @(posedge pass_clock) begin
        if (summary_step[0]) begin
            positive_d <= (positive_difference > 0) ? 28'sd0 : positive_difference;
            loss_d     <= (loss_difference < 0) ? 28'sd0 : loss_difference;
        end
    end

    // LSE and loss share one converter, a cycle apart
    assign fixed_value = summary_step[1] ? 28'(summary_lse2) : loss_d;

    fixed_to_fp32 u_fixed_to_fp32 (
        .clock  (pass_clock),
        .value  (fixed_value),
        .result (fixed_result)
    );

    bf16_exp2 u_positive_exp2 (
        .clock  (pass_clock),
        .d      (positive_d),
        .result (positive_magnitude)
    );

    always_ff @(posedge pass_clock) begin
        if (summary_step[4])
            lse_held <= fixed_result;
    end

    // query queue
    assign queued = query_write - query_emit;

    always_ff @(posedge pass_clock) begin
        if (summary_step[5]) begin
            query_tag[query_write[1:0]]    <= summary_tag;
            query_lse2[query_write[1:0]]   <= summary_lse2;
            query_pos_id[query_write[1:0]] <= summary_pos_id;
            query_lse[query_write[1:0]]    <= lse_held;
            query_loss[query_write[1:0]]   <= fixed_result;
            query_stall[query_write[1:0]]  <= summary_stall;
            if (summary_t_empty || positive_magnitude == 16'd0)
                query_pos_p[query_write[1:0]] <= 16'h0000;
            else
                query_pos_p[query_write[1:0]] <= {1'b1, positive_magnitude[14:0]};
        end
    end

    // second pass reads
    assign read_valid = query_read != query_write && reserved != 4'(PAIR_PLACES);
    assign read_tag   = query_tag[query_read[1:0]];
    assign read_entry = read_count;
    assign read_take  = read_valid && read_ready;

    always_ff @(posedge pass_clock) begin
        if (reset) begin
            query_write <= 3'd0;
            query_read  <= 3'd0;
            read_count  <= 7'd0;
            reserved    <= 4'd0;
        end else begin
            if (summary_step[5])
                query_write <= query_write + 3'd1;
            if (read_take) begin
                read_count <= read_count + 7'd1;
                if (read_count == 7'd127)
                    query_read <= query_read + 3'd1;
            end
            reserved <= reserved + 4'(read_take) - 4'(pair_pop);
        end
    end

    // returned entries, p = 2^min(x - LSE2, 0)
    always_ff @(posedge pass_clock) begin
        if (reset) begin
            pair_valid_0 <= 1'b0;
            query_return <= 2'd0;
            return_count <= 7'd0;
        end else begin
            pair_valid_0 <= read_data_valid;
            if (read_data_valid) begin
                return_count <= return_count + 7'd1;
                if (return_count == 7'd127)
                    query_return <= query_return + 2'd1;
            end
        end
    end

    always_ff @(posedge pass_clock) begin
        if (read_data_valid) begin
            pair_id_0     <= read_id;
            pair_x_0      <= read_x;
            pair_masked_0 <= read_masked;
            pair_lse2_0   <= query_lse2[query_return];
        end
    end

    assign pair_difference = 28'(pair_x_0) - 28'(pair_lse2_0);

    always_ff @(posedge pass_clock) begin
        pair_d <= (pair_difference > 0) ? 28'sd0 : pair_difference;
    end

    bf16_exp2 u_pair_exp2 (
        .clock  (pass_clock),
        .d      (pair_d),
        .result (pair_p)
    );

    always_ff @(posedge pass_clock) begin
        if (reset)
            pair_valid <= '0;
        else
            pair_valid <= {pair_valid[EXP_LATENCY-1:0], pair_valid_0};
        pair_id     <= {pair_id[EXP_LATENCY-1:0], pair_id_0};
        pair_masked <= {pair_masked[EXP_LATENCY-1:0], pair_masked_0};
    end

    // pair FIFO
    assign pair_push  = pair_valid[EXP_LATENCY];
    assign pair_front = pair_fifo[pair_head];

    always_ff @(posedge pass_clock) begin
        if (reset) begin
            pair_head  <= 3'd0;
            pair_tail  <= 3'd0;
            pair_count <= 4'd0;
        end else begin
            if (pair_push)
                pair_tail <= pair_tail + 3'd1;
            if (pair_pop)
                pair_head <= pair_head + 3'd1;
            pair_count <= pair_count + 4'(pair_push) - 4'(pair_pop);
        end
    end

    always_ff @(posedge pass_clock) begin
        if (pair_push)
            pair_fifo[pair_tail] <= {pair_masked[EXP_LATENCY],
                                     pair_masked[EXP_LATENCY] ? 16'h0000 : pair_p,
                                     pair_id[EXP_LATENCY]};
    end

    // emission: 128 pairs, the positive pair, the summary
    assign load      = !beat_valid || beat_ready;
    assign emit_slot = (emit_count < 8'd128) ? 2'd0 : (emit_count == 8'd128) ? 2'd1 : 2'd2;

    always_comb begin
        case (emit_slot)
            2'd0: begin
                offer      = queued != 3'd0 && pair_count != 4'd0;
                offer_data = {24'd0, pair_front[39:0]};
                offer_user = {14'd0, pair_front[40], 1'b0};
            end
            2'd1: begin
                offer      = queued != 3'd0;
                offer_data = {24'd0, query_pos_p[query_emit[1:0]], query_pos_id[query_emit[1:0]]};
                offer_user = 16'h0004;
            end
            default: begin
                offer      = queued != 3'd0;
                offer_data = {query_loss[query_emit[1:0]], query_lse[query_emit[1:0]]};
                offer_user = {query_stall[query_emit[1:0]], 3'b001};
            end
        endcase
    end

    assign pair_pop = load && offer && emit_slot == 2'd0;

    always_ff @(posedge pass_clock) begin
        if (reset) begin
            beat_valid <= 1'b0;
            emit_count <= 8'd0;
            query_emit <= 3'd0;
        end else if (load) begin
            beat_valid <= offer;
            if (offer) begin
                emit_count <= (emit_slot == 2'd2) ? 8'd0 : emit_count + 8'd1;
                if (emit_slot == 2'd2)
                    query_emit <= query_emit + 3'd1;
            end
        end
    end

    always_ff @(posedge pass_clock) begin
        if (load && offer) begin
            beat_data <= offer_data;
            beat_user <= offer_user;
            beat_last <= emit_slot == 2'd2;
        end
    end

    assign idle = !busy && stall_queued == 3'd0;

endmodule
