// Rounds a signed fixed-point value to FP32 (ties to even, saturation, flush to +0.0).
// The value is value * 2^(base - 127), so base is the biased exponent that a leading
// one at bit 0 would have. The first cycle takes the magnitude and counts its leading
// zeros, the second normalizes, rounds and packs.
module fp32_round #(
    parameter int WIDTH = 52
) (
    input  logic                    clock,
    input  logic signed [WIDTH-1:0] value,
    input  logic signed [11:0]      base,
    output logic [31:0]             result
);

    logic [WIDTH-1:0]   magnitude;
    logic [5:0]         zeros;
    logic [WIDTH-1:0]   magnitude_1;
    logic [5:0]         zeros_1;
    logic               sign_1;
    logic               nonzero_1;
    logic signed [11:0] base_1;

    logic [WIDTH-1:0]   normal;
    logic [23:0]        mantissa;
    logic               guard;
    logic               sticky;
    logic               round_up;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0]        rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [11:0] exponent;

    // magnitude and leading zeros
    assign magnitude = value[WIDTH-1] ? WIDTH'(-value) : WIDTH'(value);

    leading_zeros u_leading_zeros (
        .value ({magnitude, {(64 - WIDTH){1'b0}}}),
        .count (zeros)
    );

    always_ff @(posedge clock) begin
        magnitude_1 <= magnitude;
        zeros_1     <= zeros;
        sign_1      <= value[WIDTH-1];
        nonzero_1   <= |value;
        base_1      <= base;
    end

    // normalize and round to nearest even, a carry leaves a zero fraction
    assign normal   = magnitude_1 << zeros_1;
    assign mantissa = normal[WIDTH-1 -: 24];
    assign guard    = normal[WIDTH-25];
    assign sticky   = |normal[WIDTH-26:0];
    assign round_up = guard & (sticky | mantissa[0]);
    assign rounded  = {1'b0, mantissa} + 25'(round_up);
    assign exponent = base_1 + 12'(WIDTH - 1) - 12'(zeros_1) + 12'(rounded[24]);

    // pack, saturate, flush
    always_ff @(posedge clock) begin
        if (!nonzero_1 || exponent <= 0)
            result <= 32'h0000_0000;
        else if (exponent >= 255)
            result <= {sign_1, 31'h7F7F_FFFF};
        else
            result <= {sign_1, exponent[7:0], rounded[22:0]};
    end

endmodule
