// Sum of the eight exact lane products of one beat in a 48-bit window under the
// largest exponent, three cycles. The first cycle forms the products and their
// maximum exponent, the second aligns each product with a truncating shift and
// applies its sign as a one's complement, and the third adds the lanes and one for
// each negative lane. The sum is worth sum * 2^(base - 127) with base = emax - 173.
module beat_sum (
    input  logic                clock,
    input  logic [127:0]        row_word,
    input  logic [127:0]        query_word,
    output logic signed [51:0]  sum,
    output logic signed [11:0]  base
);

    logic [7:0][15:0] product;
    logic [7:0][8:0]  exponent;
    logic [7:0]       sign;
    logic [3:0][8:0]  larger_1;
    logic [1:0][8:0]  larger_2;

    logic [7:0][15:0] product_1;
    logic [7:0][8:0]  exponent_1;
    logic [7:0]       sign_1;
    logic [8:0]       largest_1;

    logic [7:0][8:0]  distance;
    logic [7:0][47:0] aligned;
    logic [7:0][48:0] lane;
    logic [7:0][48:0] lane_2;
    logic [3:0]       negatives;
    logic [3:0]       negatives_2;
    logic [8:0]       largest_2;

    logic [51:0]      total;
    logic [8:0]       largest_3;

    // lane products
    for (genvar k = 0; k < 8; k++) begin : g_lane
        bf16_lane u_lane (
            .a        (row_word[16*k +: 16]),
            .b        (query_word[16*k +: 16]),
            .product  (product[k]),
            .exponent (exponent[k]),
            .sign     (sign[k])
        );
    end

    // largest exponent
    always_comb begin
        for (int i = 0; i < 4; i++)
            larger_1[i] = (exponent[2*i+1] > exponent[2*i]) ? exponent[2*i+1] : exponent[2*i];
        for (int i = 0; i < 2; i++)
            larger_2[i] = (larger_1[2*i+1] > larger_1[2*i]) ? larger_1[2*i+1] : larger_1[2*i];
    end

    always_ff @(posedge clock) begin
        product_1  <= product;
        exponent_1 <= exponent;
        sign_1     <= sign;
        largest_1  <= (larger_2[1] > larger_2[0]) ? larger_2[1] : larger_2[0];
    end

    // align, truncate the magnitude, then apply the sign
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            distance[k] = largest_1 - exponent_1[k];
            aligned[k]  = (distance[k] >= 9'd48) ? 48'd0 : ({product_1[k], 32'd0} >> distance[k][5:0]);
            lane[k]     = {sign_1[k], aligned[k] ^ {48{sign_1[k]}}};
        end
        negatives = 4'd0;
        for (int k = 0; k < 8; k++)
            negatives = negatives + 4'(sign_1[k]);
    end

    always_ff @(posedge clock) begin
        lane_2      <= lane;
        negatives_2 <= negatives;
        largest_2   <= largest_1;
    end

    // lane sum, each negative lane owes the one of its two's complement
    always_comb begin
        total = 52'(negatives_2);
        for (int k = 0; k < 8; k++)
            total = total + {{3{lane_2[k][48]}}, lane_2[k]};
    end

    always_ff @(posedge clock) begin
        sum       <= total;
        largest_3 <= largest_2;
    end

    assign base = 12'(largest_3) - 12'sd173;

endmodule
