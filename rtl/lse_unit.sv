// Log-sum-exp of one query's corrected logits in base 2. Each logit is converted to
// Q.16, written to the logit buffer, and merged as 2^x into a running exponent and
// 28-bit sum, one term a cycle. The positive comes first from the reorder buffer and
// is held until after the last draw, so the state just before it is the negatives'
// sum T. The whole unit stalls on its clock gate while a buffer write or the result
// is refused.
module lse_unit (
    input  logic               clock,
    input  logic               reset,
    input  logic               scan_enable,
    input  logic               in_valid,
    output logic               in_ready,
    input  logic [31:0]        in_z,
    input  logic [23:0]        in_id,
    input  logic [15:0]        in_log2q,
    input  logic               in_masked,
    input  logic               in_positive,
    input  logic               in_tag,
    input  logic               in_last,
    output logic               write_valid,
    input  logic               write_ready,
    output logic               write_tag,
    output logic [6:0]         write_entry,
    output logic [23:0]        write_id,
    output logic [25:0]        write_x,
    output logic               write_masked,
    output logic               result_valid,
    input  logic               result_ready,
    output logic               result_tag,
    output logic [26:0]        result_lse2,
    output logic [26:0]        result_log2t,
    output logic               result_t_empty,
    output logic [25:0]        result_x_pos,
    output logic [23:0]        result_pos_id,
    output logic               idle
);

    localparam int CONVERT = 4;
    localparam int EXPAND  = 3;
    localparam int LOG     = 4;

    logic                    unit_clock;
    logic                    write_block;
    logic                    result_block;
    logic                    advance;
    logic                    active;

    logic                    accept;
    logic                    inject;
    logic                    issue;
    logic [6:0]              draw_count;
    logic                    positive_held;
    logic [31:0]             positive_z;
    logic [15:0]             positive_log2q;
    logic [23:0]             positive_id;
    logic                    positive_tag;

    logic [31:0]             convert_z;
    logic [15:0]             convert_log2q;
    logic signed [25:0]      x;
    logic [CONVERT-1:0]      convert_valid;
    logic [CONVERT-1:0]      convert_positive;
    logic [CONVERT-1:0]      convert_masked;
    logic [CONVERT-1:0]      convert_tag;
    logic [CONVERT-1:0][23:0] convert_id;
    logic [CONVERT-1:0][6:0] convert_entry;
    logic                    term_valid;
    logic                    term_positive;
    logic                    term_masked;

    logic                    query_open;
    logic [19:0]             term_value;
    logic [EXPAND-1:0]       expand_merge;
    logic [EXPAND-1:0]       expand_positive;
    logic [EXPAND-1:0]       expand_first;
    logic [EXPAND-1:0][9:0]  expand_exponent;

    logic                    merge_next;
    logic                    first_next;
    logic signed [9:0]       term_exponent;
    logic signed [9:0]       running_exponent;
    logic signed [10:0]      rise;
    logic signed [10:0]      fall;
    logic                    raise;
    logic                    merge;
    logic                    merge_positive;
    logic                    merge_first;
    logic signed [9:0]       merge_exponent;
    logic [4:0]              sum_shift;
    logic [19:0]             merge_term;
    logic signed [9:0]       state_exponent;
    logic [27:0]             state_sum;
    logic                    positive_merged;

    logic signed [26:0]      log2_value;
    logic [LOG-1:0]          log2_negatives;
    logic [LOG-1:0]          log2_full;
    logic [26:0]             log2t;
    logic                    result_held;
    logic                    query_t_empty;
    logic [25:0]             query_x_pos;
    logic [23:0]             query_pos_id;
    logic                    query_tag;

    // stall and clock gate
    assign write_block  = term_valid && !term_positive && !write_ready;
    assign result_block = result_held && !result_ready;
    assign advance      = !write_block && !result_block;
    assign active       = inject | (|convert_valid) | (|expand_merge) | merge | positive_merged |
                          (|log2_negatives) | (|log2_full) | result_held;

    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (reset | (advance & (active | in_valid))),
        .test_enable (scan_enable),
        .gated_clock (unit_clock)
    );

    // input, the positive is held and injected after the last draw
    assign in_ready = advance && !inject;
    assign accept   = in_valid && in_ready;
    assign issue    = (accept && !in_positive) || inject;

    always_ff @(posedge unit_clock) begin
        if (reset) begin
            inject        <= 1'b0;
            positive_held <= 1'b0;
            draw_count    <= 7'd0;
        end else begin
            inject <= accept && !in_positive && in_last;
            if (accept && in_positive)
                positive_held <= 1'b1;
            else if (inject)
                positive_held <= 1'b0;
            if (accept && !in_positive)
                draw_count <= in_last ? 7'd0 : draw_count + 7'd1;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (accept && in_positive) begin
            positive_z     <= in_z;
            positive_log2q <= in_log2q;
            positive_id    <= in_id;
            positive_tag   <= in_tag;
        end
    end

    // base-2 conversion, masked draws convert zero
    assign convert_z     = inject ? positive_z : (in_masked ? 32'd0 : in_z);
    assign convert_log2q = inject ? positive_log2q : (in_masked ? 16'd0 : in_log2q);

    base2_logit u_base2_logit (
        .clock (unit_clock),
        .z     (convert_z),
        .log2q (convert_log2q),
        .x     (x)
    );

    always_ff @(posedge unit_clock) begin
        if (reset)
            convert_valid <= '0;
        else
            convert_valid <= {convert_valid[CONVERT-2:0], issue};
        convert_positive <= {convert_positive[CONVERT-2:0], inject};
        convert_masked   <= {convert_masked[CONVERT-2:0], !inject && in_masked};
        convert_tag      <= {convert_tag[CONVERT-2:0], inject ? positive_tag : in_tag};
        convert_id       <= {convert_id[CONVERT-2:0], inject ? positive_id : in_id};
        convert_entry    <= {convert_entry[CONVERT-2:0], draw_count};
    end

    assign term_valid    = convert_valid[CONVERT-1];
    assign term_positive = convert_positive[CONVERT-1];
    assign term_masked   = convert_masked[CONVERT-1];

    // logit buffer write
    assign write_valid  = term_valid && !term_positive && !result_block;
    assign write_tag    = convert_tag[CONVERT-1];
    assign write_entry  = convert_entry[CONVERT-1];
    assign write_id     = convert_id[CONVERT-1];
    assign write_x      = x;
    assign write_masked = term_masked;

    // Mark the first merged term of each query. The positive closes the query, and its
    // own flag says whether T is empty.
    always_ff @(posedge unit_clock) begin
        if (reset)
            query_open <= 1'b0;
        else if (term_valid && !term_masked)
            query_open <= !term_positive;
    end

    always_ff @(posedge unit_clock) begin
        if (term_valid && term_positive) begin
            query_t_empty <= !query_open;
            query_x_pos   <= x;
            query_pos_id  <= convert_id[CONVERT-1];
            query_tag     <= convert_tag[CONVERT-1];
        end
    end

    // exp2 of the fraction, exponent and flags beside it
    exp2_frac u_exp2_frac (
        .clock    (unit_clock),
        .fraction (x[15:0]),
        .value    (term_value)
    );

    always_ff @(posedge unit_clock) begin
        if (reset)
            expand_merge <= '0;
        else
            expand_merge <= {expand_merge[EXPAND-2:0], term_valid && !term_masked};
        expand_positive <= {expand_positive[EXPAND-2:0], term_positive};
        expand_first    <= {expand_first[EXPAND-2:0], !query_open};
        expand_exponent <= {expand_exponent[EXPAND-2:0], x[25:16]};
    end

    // Exponent of the merge, tracked one stage ahead of the sum. The new exponent of
    // every term depends only on the old one and xi, so the shift of the old sum and
    // the shifted term are known before the sum is updated.
    assign merge_next    = expand_merge[EXPAND-1];
    assign first_next    = expand_first[EXPAND-1];
    assign term_exponent = expand_exponent[EXPAND-1];
    assign rise          = 11'(term_exponent) - 11'(running_exponent);
    assign fall          = 11'(running_exponent) - 11'(term_exponent);
    assign raise         = first_next || rise > 0;

    always_ff @(posedge unit_clock) begin
        if (merge_next && raise)
            running_exponent <= term_exponent;
    end

    always_ff @(posedge unit_clock) begin
        if (reset)
            merge <= 1'b0;
        else
            merge <= merge_next;
        merge_positive <= expand_positive[EXPAND-1];
        merge_first    <= first_next;
        merge_exponent <= raise ? term_exponent : running_exponent;
        if (first_next || (raise && rise > 11'sd31))
            sum_shift <= 5'd31;
        else if (raise)
            sum_shift <= rise[4:0];
        else
            sum_shift <= 5'd0;
        if (!raise && fall > 11'sd31)
            merge_term <= 20'd0;
        else if (!raise)
            merge_term <= term_value >> fall[4:0];
        else
            merge_term <= term_value;
    end

    // Sum merge, the single-cycle loop: one shift of the old sum and a 28-bit add
    always_ff @(posedge unit_clock) begin
        if (merge) begin
            state_exponent <= merge_exponent;
            state_sum      <= (state_sum >> sum_shift) + 28'(merge_term);
        end
    end

    always_ff @(posedge unit_clock) begin
        if (reset)
            positive_merged <= 1'b0;
        else
            positive_merged <= merge && merge_positive;
    end

    // L2 of T while the positive merges, then of the full sum
    state_log2 u_state_log2 (
        .clock    (unit_clock),
        .exponent (state_exponent),
        .sum      (state_sum),
        .result   (log2_value)
    );

    always_ff @(posedge unit_clock) begin
        if (reset) begin
            log2_negatives <= '0;
            log2_full      <= '0;
        end else begin
            log2_negatives <= {log2_negatives[LOG-2:0], merge && merge_positive && !merge_first};
            log2_full      <= {log2_full[LOG-2:0], positive_merged};
        end
    end

    always_ff @(posedge unit_clock) begin
        if (log2_negatives[LOG-1])
            log2t <= log2_value;
    end

    // Result. The gate runs only when an offered result is taken, so it is held for
    // one enabled cycle.
    always_ff @(posedge unit_clock) begin
        if (reset)
            result_held <= 1'b0;
        else
            result_held <= log2_full[LOG-1];
    end

    always_ff @(posedge unit_clock) begin
        if (log2_full[LOG-1]) begin
            result_lse2    <= query_t_empty ? 27'(signed'(query_x_pos)) : log2_value;
            result_log2t   <= log2t;
            result_t_empty <= query_t_empty;
            result_x_pos   <= query_x_pos;
            result_pos_id  <= query_pos_id;
            result_tag     <= query_tag;
        end
    end

    assign result_valid = result_held && !write_block;
    assign idle         = !active && !positive_held;

endmodule
