// BF16 of 2^(d / 2^16) for a Q.16 value d <= 0, ties to even, four cycles
module bf16_exp2 (
    input  logic               clock,
    input  logic signed [27:0] d,
    output logic [15:0]        result
);

    logic [19:0]        fraction_value;
    logic signed [12:0] exponent_1;
    logic signed [12:0] exponent_2;
    logic signed [12:0] exponent_3;

    logic [7:0]         quotient;
    logic [11:0]        remainder;
    logic               round_up;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]         rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [12:0] exponent;

    exp2_frac u_exp2_frac (
        .clock    (clock),
        .fraction (d[15:0]),
        .value    (fraction_value)
    );

    // biased exponent beside the table pipeline
    always_ff @(posedge clock) begin
        exponent_1 <= 13'(d >>> 16) + 13'sd127;
        exponent_2 <= exponent_1;
        exponent_3 <= exponent_2;
    end

    // round to 8 significant bits, a carry to 256 moves up one binade with a zero fraction
    assign quotient  = fraction_value[19:12];
    assign remainder = fraction_value[11:0];
    assign round_up  = remainder > 12'h800 || (remainder == 12'h800 && quotient[0]);
    assign rounded   = {1'b0, quotient} + 9'(round_up);
    assign exponent  = exponent_3 + 13'(rounded[8]);

    always_ff @(posedge clock) begin
        if (exponent <= 0)
            result <= 16'h0000;
        else
            result <= {1'b0, exponent[7:0], rounded[6:0]};
    end

endmodule
