// Gradient port: output register with a two-beat skid buffer in front. grad_tready
// enables the output register directly, and beat_ready depends only on the skid
// occupancy, so the two beats that can arrive after tready falls always find room.
module grad_out (
    input  logic        clock,
    input  logic        reset,
    input  logic        port_reset_n,
    input  logic        beat_valid,
    output logic        beat_ready,
    input  logic [63:0] beat_data,
    input  logic [15:0] beat_user,
    input  logic        beat_last,
    output logic [63:0] grad_tdata,
    output logic [15:0] grad_tuser,
    output logic        grad_tlast,
    output logic        grad_tvalid,
    input  logic        grad_tready,
    output logic        summary_sent,
    output logic        idle
);

    logic [1:0][80:0] skid;
    logic [1:0]       skid_count;
    logic             take;
    logic             load;
    logic [80:0]      incoming;
    logic [80:0]      next_beat;
    logic             next_valid;

    assign beat_ready = skid_count != 2'd2;
    assign take       = beat_valid && beat_ready;
    assign load       = grad_tready || !grad_tvalid;
    assign incoming   = {beat_last, beat_user, beat_data};

    // the skid head goes first, else the incoming beat
    assign next_valid = skid_count != 2'd0 || take;
    assign next_beat  = (skid_count != 2'd0) ? skid[0] : incoming;

    // skid buffer
    always_ff @(posedge clock) begin
        if (reset)
            skid_count <= 2'd0;
        else if (load && skid_count != 2'd0)
            skid_count <= skid_count - 2'd1 + 2'(take);
        else if (!load && take)
            skid_count <= skid_count + 2'd1;
    end

    always_ff @(posedge clock) begin
        if (load && skid_count != 2'd0) begin
            skid[0] <= (skid_count == 2'd2) ? skid[1] : incoming;
            if (skid_count == 2'd2)
                skid[1] <= incoming;
        end else if (!load && take) begin
            if (skid_count == 2'd0)
                skid[0] <= incoming;
            else
                skid[1] <= incoming;
        end
    end

    // output register
    always_ff @(posedge clock or negedge port_reset_n) begin
        if (!port_reset_n)
            grad_tvalid <= 1'b0;
        else if (load)
            grad_tvalid <= next_valid;
    end

    always_ff @(posedge clock) begin
        if (reset)
            {grad_tlast, grad_tuser, grad_tdata} <= '0;
        else if (load && next_valid)
            {grad_tlast, grad_tuser, grad_tdata} <= next_beat;
    end

    always_ff @(posedge clock) begin
        if (reset)
            summary_sent <= 1'b0;
        else
            summary_sent <= grad_tvalid && grad_tready && grad_tlast;
    end

    assign idle = !grad_tvalid && skid_count == 2'd0;

endmodule
