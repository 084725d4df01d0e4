// 2^(fraction / 2^16) in units of 2^-19, table and linear interpolation, three cycles
module exp2_frac (
    input  logic        clock,
    input  logic [15:0] fraction,
    output logic [19:0] value
);

    logic [19:0] table_value;
    logic [13:0] table_step;
    logic [19:0] base_1;
    logic [13:0] step_1;
    logic [9:0]  rest_1;
    logic [19:0] base_2;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] interpolation;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [13:0] product_2;

    exp2_table u_table (
        .index (fraction[15:10]),
        .value (table_value),
        .step  (table_step)
    );

    // lookup
    always_ff @(posedge clock) begin
        base_1 <= table_value;
        step_1 <= table_step;
        rest_1 <= fraction[9:0];
    end

    // interpolation product
    assign interpolation = step_1 * rest_1;

    always_ff @(posedge clock) begin
        base_2    <= base_1;
        product_2 <= interpolation[23:10];
    end

    // The sum stays below the next entry, so 20 bits hold it.
    always_ff @(posedge clock) begin
        value <= base_2 + 20'(product_2);
    end

endmodule
