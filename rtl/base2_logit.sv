// Base-2 logit x = z * log2(e) - log2q as clamped Q.16, four cycles
module base2_logit (
    input  logic               clock,
    input  logic [31:0]        z,
    input  logic [15:0]        log2q,
    output logic signed [25:0] x
);

    localparam logic [16:0]        LOG2_E_3 = 17'd81920;
    localparam logic [13:0]        LOG2_E_2 = 14'd12288;
    localparam logic [8:0]         LOG2_E_1 = 9'd320;
    localparam logic [4:0]         LOG2_E_0 = 5'd20;
    localparam logic signed [27:0] X_MIN  = -28'sd33554432;
    localparam logic signed [27:0] X_MAX  = 28'sd33554431;

    logic [40:0]        part_3;
    logic [37:0]        part_2;
    logic [32:0]        part_1;
    logic [28:0]        part_0;
    logic [7:0]         exponent_1;
    logic               sign_1;
    logic signed [15:0] log2q_1;
    logic [40:0]        product_2;
    logic [7:0]         exponent_2;
    logic               sign_2;
    logic signed [15:0] log2q_2;

    logic [7:0]         shift;
    logic [40:0]        shifted;
    logic [26:0]        scaled;
    logic [26:0]        scaled_3;
    logic               sign_3;
    logic signed [15:0] log2q_3;

    logic signed [27:0] signed_scaled;
    logic signed [27:0] difference;

    // Mantissa times 94548 = round(log2(e) * 2^16). The constant is split into four
    // parts of two set bits each, so the first cycle holds single adders and the second
    // one tree.
    always_ff @(posedge clock) begin
        part_3     <= {1'b1, z[22:0]} * LOG2_E_3;
        part_2     <= {1'b1, z[22:0]} * LOG2_E_2;
        part_1     <= {1'b1, z[22:0]} * LOG2_E_1;
        part_0     <= {1'b1, z[22:0]} * LOG2_E_0;
        exponent_1 <= z[30:23];
        sign_1     <= z[31];
        log2q_1    <= log2q;
    end

    always_ff @(posedge clock) begin
        product_2  <= part_3 + 41'(part_2) + 41'(part_1) + 41'(part_0);
        exponent_2 <= exponent_1;
        sign_2     <= sign_1;
        log2q_2    <= log2q_1;
    end

    // Shift down to Q.16. Exponents of 150 and above and any result past 2^26 are
    // held at 2^26, which already lies beyond the clamp.
    assign shift   = 8'd150 - exponent_2;
    assign shifted = (shift > 8'd40) ? 41'd0 : product_2 >> shift[5:0];

    always_comb begin
        if (exponent_2 == 8'd0)
            scaled = 27'd0;
        else if (exponent_2 >= 8'd150 || (|shifted[40:26]))
            scaled = 27'h400_0000;
        else
            scaled = {1'b0, shifted[25:0]};
    end

    always_ff @(posedge clock) begin
        scaled_3 <= scaled;
        sign_3   <= sign_2;
        log2q_3  <= log2q_2;
    end

    // sign, subtract log2q in Q.16, clamp
    assign signed_scaled = sign_3 ? -$signed({1'b0, scaled_3}) : $signed({1'b0, scaled_3});
    assign difference    = signed_scaled - (28'(log2q_3) <<< 6);

    always_ff @(posedge clock) begin
        if (difference < X_MIN)
            x <= X_MIN[25:0];
        else if (difference > X_MAX)
            x <= X_MAX[25:0];
        else
            x <= difference[25:0];
    end

endmodule
