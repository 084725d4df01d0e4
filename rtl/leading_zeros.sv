// Leading-zero count of a 64-bit word as a balanced tree (result undefined for zero)
module leading_zeros (
    input  logic [63:0] value,
    output logic [5:0]  count
);

    logic [31:0]      found_1;
    logic [31:0]      zeros_1;
    logic [15:0]      found_2;
    logic [15:0][1:0] zeros_2;
    logic [7:0]       found_3;
    logic [7:0][2:0]  zeros_3;
    logic [3:0]       found_4;
    logic [3:0][3:0]  zeros_4;
    logic             found_upper;
    logic [1:0][4:0]  zeros_5;

    always_comb begin
        // bit pairs
        for (int i = 0; i < 32; i++) begin
            found_1[i] = value[2*i+1] | value[2*i];
            zeros_1[i] = !value[2*i+1];
        end

        // merge halves, upper half first
        for (int i = 0; i < 16; i++) begin
            found_2[i] = found_1[2*i+1] | found_1[2*i];
            zeros_2[i] = found_1[2*i+1] ? {1'b0, zeros_1[2*i+1]} : {1'b1, zeros_1[2*i]};
        end
        for (int i = 0; i < 8; i++) begin
            found_3[i] = found_2[2*i+1] | found_2[2*i];
            zeros_3[i] = found_2[2*i+1] ? {1'b0, zeros_2[2*i+1]} : {1'b1, zeros_2[2*i]};
        end
        for (int i = 0; i < 4; i++) begin
            found_4[i] = found_3[2*i+1] | found_3[2*i];
            zeros_4[i] = found_3[2*i+1] ? {1'b0, zeros_3[2*i+1]} : {1'b1, zeros_3[2*i]};
        end
        for (int i = 0; i < 2; i++)
            zeros_5[i] = found_4[2*i+1] ? {1'b0, zeros_4[2*i+1]} : {1'b1, zeros_4[2*i]};
        found_upper = found_4[3] | found_4[2];
        count = found_upper ? {1'b0, zeros_5[1]} : {1'b1, zeros_5[0]};
    end

endmodule
