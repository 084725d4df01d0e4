// One dot-product stream. Each beat of a row is multiplied against the matching word of
// its query vector, summed in a 48-bit window and rounded to FP32, and the four beat
// values are added as ((b0 + b1) + b2) + b3 by three FP32 adders in a chain. Beats are
// held until the running sum reaches them, which works because rows start at least
// four cycles apart. The logit leaves 16 cycles after the first beat.
module dot_stream (
    input  logic         clock,
    input  logic         reset,
    input  logic         scan_enable,
    input  logic         row_valid,
    input  logic [1:0]   row_beat,
    input  logic [127:0] row_data,
    input  logic         row_tag,
    input  logic [4:0]   row_index,
    input  logic [511:0] query_vector_0,
    input  logic [511:0] query_vector_1,
    output logic         z_valid,
    output logic [31:0]  z,
    output logic [4:0]   z_index
);

    localparam int BEAT_LATENCY = 6;
    localparam int ADD_LATENCY  = 3;

    logic                     stream_clock;
    logic                     busy;

    logic [511:0]             query_vector;
    logic [127:0]             row_word;
    logic [127:0]             query_word;
    logic [BEAT_LATENCY-1:0]  beat_valid;
    logic [BEAT_LATENCY-1:0][1:0] beat_number;
    logic [BEAT_LATENCY-1:0][4:0] beat_index;

    logic signed [51:0]       beat_total;
    logic signed [11:0]       beat_base;
    logic [31:0]              beat_value;

    logic [31:0]              first_beat;
    logic [31:0]              third_beat;
    logic [31:0]              fourth_beat;
    logic [4:0]               row_index_held;

    logic [31:0]              partial_1;
    logic [31:0]              partial_2;
    logic [ADD_LATENCY-1:0]   add_1_valid;
    logic [ADD_LATENCY-1:0]   add_2_valid;
    logic [ADD_LATENCY-1:0]   add_3_valid;
    logic [ADD_LATENCY-1:0][4:0] add_3_index;

    // clock gate
    assign busy = (|beat_valid) | (|add_1_valid) | (|add_2_valid) | (|add_3_valid);

    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (reset | row_valid | busy),
        .test_enable (scan_enable),
        .gated_clock (stream_clock)
    );

    // input register, query word of the row's tag and beat
    assign query_vector = row_tag ? query_vector_1 : query_vector_0;

    always_ff @(posedge stream_clock) begin
        row_word   <= row_data;
        query_word <= query_vector[128*row_beat +: 128];
    end

    // beat side band
    always_ff @(posedge stream_clock) begin
        if (reset)
            beat_valid <= '0;
        else
            beat_valid <= {beat_valid[BEAT_LATENCY-2:0], row_valid};
        beat_number <= {beat_number[BEAT_LATENCY-2:0], row_beat};
        beat_index  <= {beat_index[BEAT_LATENCY-2:0], row_index};
    end

    // beat value
    beat_sum u_beat_sum (
        .clock      (stream_clock),
        .row_word   (row_word),
        .query_word (query_word),
        .sum        (beat_total),
        .base       (beat_base)
    );

    fp32_round #(.WIDTH(52)) u_beat_round (
        .clock  (stream_clock),
        .value  (beat_total),
        .base   (beat_base),
        .result (beat_value)
    );

    // hold beats 0, 2 and 3 for the adder chain
    always_ff @(posedge stream_clock) begin
        if (beat_valid[BEAT_LATENCY-1]) begin
            case (beat_number[BEAT_LATENCY-1])
                2'd0: first_beat <= beat_value;
                2'd2: third_beat <= beat_value;
                2'd3: begin
                    fourth_beat    <= beat_value;
                    row_index_held <= beat_index[BEAT_LATENCY-1];
                end
                default: ;
            endcase
        end
    end

    // adder chain
    fp32_add u_add_1 (
        .clock (stream_clock),
        .a     (first_beat),
        .b     (beat_value),
        .sum   (partial_1)
    );

    fp32_add u_add_2 (
        .clock (stream_clock),
        .a     (partial_1),
        .b     (third_beat),
        .sum   (partial_2)
    );

    fp32_add u_add_3 (
        .clock (stream_clock),
        .a     (partial_2),
        .b     (fourth_beat),
        .sum   (z)
    );

    always_ff @(posedge stream_clock) begin
        if (reset) begin
            add_1_valid <= '0;
            add_2_valid <= '0;
            add_3_valid <= '0;
        end else begin
            add_1_valid <= {add_1_valid[ADD_LATENCY-2:0],
                            beat_valid[BEAT_LATENCY-1] && beat_number[BEAT_LATENCY-1] == 2'd1};
            add_2_valid <= {add_2_valid[ADD_LATENCY-2:0], add_1_valid[ADD_LATENCY-1]};
            add_3_valid <= {add_3_valid[ADD_LATENCY-2:0], add_2_valid[ADD_LATENCY-1]};
        end
        add_3_index <= {add_3_index[ADD_LATENCY-2:0], row_index_held};
    end

    assign z_valid = add_3_valid[ADD_LATENCY-1];
    assign z_index = add_3_index[ADD_LATENCY-1];

endmodule
