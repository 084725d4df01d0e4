// FP32 of a Q.16 base-2 value in natural-log units, fp32_round(value * 45426 * 2^-32),
// three cycles
module fixed_to_fp32 (
    input  logic               clock,
    input  logic signed [27:0] value,
    output logic [31:0]        result
);

    localparam logic signed [16:0] LN_2 = 17'sd45426;

    logic signed [43:0] product_1;

    always_ff @(posedge clock) begin
        product_1 <= value * LN_2;
    end

    fp32_round #(.WIDTH(44)) u_round (
        .clock  (clock),
        .value  (product_1),
        .base   (12'sd95),
        .result (result)
    );

endmodule
