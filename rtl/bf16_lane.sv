// Exact BF16 product of one lane as mantissa product, exponent sum and sign.
// Zero lanes give a zero product and exponent, below every real exponent sum.
module bf16_lane (
    input  logic [15:0] a,
    input  logic [15:0] b,
    output logic [15:0] product,
    output logic [8:0]  exponent,
    output logic        sign
);

    logic       zero_a;
    logic       zero_b;
    logic       huge_a;
    logic       huge_b;
    logic [7:0] exponent_a;
    logic [7:0] exponent_b;
    logic [7:0] mantissa_a;
    logic [7:0] mantissa_b;

    // flush zero and subnormal, saturate infinity and NaN
    assign zero_a     = a[14:7] == 8'd0;
    assign zero_b     = b[14:7] == 8'd0;
    assign huge_a     = a[14:7] == 8'd255;
    assign huge_b     = b[14:7] == 8'd255;
    assign exponent_a = huge_a ? 8'd254 : a[14:7];
    assign exponent_b = huge_b ? 8'd254 : b[14:7];
    assign mantissa_a = huge_a ? 8'd255 : {1'b1, a[6:0]};
    assign mantissa_b = huge_b ? 8'd255 : {1'b1, b[6:0]};

    assign product  = (zero_a || zero_b) ? 16'd0 : mantissa_a * mantissa_b;
    assign exponent = (zero_a || zero_b) ? 9'd0 : exponent_a + exponent_b;
    assign sign     = a[15] ^ b[15];

endmodule
