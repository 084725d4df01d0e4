// FP32 addition of two normal or zero operands, rounded as fp32_round, three cycles.
// The first cycle orders the operands by magnitude and aligns the smaller one with
// guard, round and sticky bits, the second adds and counts leading zeros, and the
// third normalizes, rounds and packs.
module fp32_add (
    input  logic        clock,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] sum
);

    logic [30:0] magnitude_a;
    logic [30:0] magnitude_b;
    logic        a_larger;
    logic [31:0] major;
    logic [30:0] minor;
    logic [7:0]  difference;
    logic [4:0]  shift;
    logic [23:0] minor_mantissa;
    logic [49:0] aligned;

    logic        sign_1;
    logic [7:0]  exponent_1;
    logic [23:0] major_mantissa_1;
    logic [25:0] minor_kept_1;
    logic        minor_sticky_1;
    logic        subtract_1;

    logic [27:0] total;
    logic [5:0]  zeros;
    logic        sign_2;
    logic [7:0]  exponent_2;
    logic [27:0] total_2;
    logic [5:0]  zeros_2;

    logic [27:0] normal;
    logic        round_up;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [10:0] exponent;

    // order by magnitude, zero exponents count as zero
    assign magnitude_a = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
    assign magnitude_b = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
    assign a_larger    = magnitude_a >= magnitude_b;
    assign major       = a_larger ? {a[31], magnitude_a} : {b[31], magnitude_b};
    assign minor       = a_larger ? magnitude_b : magnitude_a;

    // Align the smaller mantissa. Shifts above 31 act as 31, where the leading one
    // already lies below the round bit and only sets sticky.
    assign difference     = major[30:23] - minor[30:23];
    assign shift          = (difference > 8'd31) ? 5'd31 : difference[4:0];
    assign minor_mantissa = (minor[30:23] == 8'd0) ? 24'd0 : {1'b1, minor[22:0]};
    assign aligned        = {minor_mantissa, 26'd0} >> shift;

    always_ff @(posedge clock) begin
        sign_1           <= major[31];
        exponent_1       <= major[30:23];
        major_mantissa_1 <= (major[30:23] == 8'd0) ? 24'd0 : {1'b1, major[22:0]};
        minor_kept_1     <= aligned[49:24];
        minor_sticky_1   <= |aligned[23:0];
        subtract_1       <= a[31] ^ b[31];
    end

    // add, leading one of the sum at bit 27 or below
    assign total = subtract_1 ? {1'b0, major_mantissa_1, 3'd0} - {1'b0, minor_kept_1, minor_sticky_1}
                              : {1'b0, major_mantissa_1, 3'd0} + {1'b0, minor_kept_1, minor_sticky_1};

    leading_zeros u_leading_zeros (
        .value ({total, 36'd0}),
        .count (zeros)
    );

    always_ff @(posedge clock) begin
        sign_2     <= sign_1;
        exponent_2 <= exponent_1;
        total_2    <= total;
        zeros_2    <= zeros;
    end

    // normalize and round to nearest even, a carry leaves a zero fraction
    assign normal   = total_2 << zeros_2;
    assign round_up = normal[3] & ((|normal[2:0]) | normal[4]);
    assign rounded  = {1'b0, normal[27:4]} + 25'(round_up);
    assign exponent = 11'(exponent_2) + 11'sd1 - 11'(zeros_2) + 11'(rounded[24]);

    // pack, saturate, flush
    always_ff @(posedge clock) begin
        if (total_2 == 28'd0 || exponent <= 0)
            sum <= 32'h0000_0000;
        else if (exponent >= 255)
            sum <= {sign_2, 31'h7F7F_FFFF};
        else
            sum <= {sign_2, exponent[7:0], rounded[22:0]};
    end

endmodule
