// 64-bit xorshift generator (13, 7, 17). The state register holds the value for the next
// draw, so a load stores the first step of the seed and an advance the following step.
module xorshift64 (
    input  logic        clock,
    input  logic        load,
    input  logic [63:0] seed,
    input  logic        advance,
    output logic [23:0] draw_bits
);

    localparam logic [63:0] ZERO_SEED_VALUE = 64'h9E37_79B9_7F4A_7C15;

    function automatic logic [63:0] step(input logic [63:0] value);
        logic [63:0] shifted;
        shifted = value ^ (value << 13);
        shifted = shifted ^ (shifted >> 7);
        shifted = shifted ^ (shifted << 17);
        return shifted;
    endfunction

    logic [63:0] state;
    logic [63:0] start_value;

    assign start_value = (seed == 64'd0) ? ZERO_SEED_VALUE : seed;

    always_ff @(posedge clock) begin
        if (load)
            state <= step(start_value);
        else if (advance)
            state <= step(state);
    end

    assign draw_bits = state[63:40];

endmodule
