// L2 of a merge state (E, S) in Q.16, four cycles. S is at least 2^19, so its leading
// one lies between bits 19 and 27.
module state_log2 (
    input  logic               clock,
    input  logic signed [9:0]  exponent,
    input  logic [27:0]        sum,
    output logic signed [26:0] result
);

    logic [3:0]         lead;
    logic [15:0]        fraction_1;
    logic signed [10:0] integer_1;
    logic signed [10:0] integer_2;
    logic signed [10:0] integer_3;
    logic signed [10:0] integer_4;
    logic [15:0]        fraction_value;

    // leading one above bit 19
    always_comb begin
        lead = 4'd0;
        for (int i = 1; i < 9; i++)
            if (sum[19 + i])
                lead = 4'(i);
    end

    always_ff @(posedge clock) begin
        fraction_1 <= 16'(sum >> (lead + 4'd3));
        integer_1  <= 11'(exponent) + 11'(lead);
    end

    log2_frac u_log2_frac (
        .clock    (clock),
        .fraction (fraction_1),
        .value    (fraction_value)
    );

    always_ff @(posedge clock) begin
        integer_2 <= integer_1;
        integer_3 <= integer_2;
        integer_4 <= integer_3;
    end

    // The fraction is below 2^16, so the sum is a concatenation.
    assign result = {integer_4, fraction_value};

endmodule
