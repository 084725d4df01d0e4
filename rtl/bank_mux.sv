// Row bank ports and the read select of every stream. Each bank takes its address from
// the stream that reads it, or from the refill write. Read data is selected four to one
// within each macro band and registered next to the band, then two to one (or the
// positive row word from the query buffer) into the stream's row register.
module bank_mux #(
    parameter int GATHER_STREAMS = 2
) (
    input  logic                          clock,
    input  logic                          reset,

    input  logic [GATHER_STREAMS-1:0]     read_valid,
    input  logic [GATHER_STREAMS-1:0]     read_positive,
    input  logic [GATHER_STREAMS-1:0]     read_tag,
    input  logic [9*GATHER_STREAMS-1:0]   read_slot,
    input  logic [2*GATHER_STREAMS-1:0]   read_beat,
    input  logic [5*GATHER_STREAMS-1:0]   read_index,

    input  logic                          write_valid,
    input  logic [2:0]                    write_bank,
    input  logic [7:0]                    write_address,

    input  logic [511:0]                  positive_row_0,
    input  logic [511:0]                  positive_row_1,

    output logic [7:0]                    bank_enable,
    output logic [7:0]                    bank_write_enable,
    output logic [63:0]                   bank_address,
    input  logic [1023:0]                 bank_read_data,

    output logic [GATHER_STREAMS-1:0]     row_valid,
    output logic [2*GATHER_STREAMS-1:0]   row_beat,
    output logic [128*GATHER_STREAMS-1:0] row_data,
    output logic [GATHER_STREAMS-1:0]     row_tag,
    output logic [5*GATHER_STREAMS-1:0]   row_index,

    output logic                          idle
);

    // Bank ports
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_enable[bank] = 1'b0;
            bank_write_enable[bank] = write_valid & (write_bank == 3'(bank));
            bank_address[8*bank +: 8] = 8'd0;
            for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
                if (read_valid[stream] && !read_positive[stream]
                    && read_slot[9*stream +: 3] == 3'(bank)) begin
                    bank_enable[bank] = 1'b1;
                    bank_address[8*bank +: 8] = bank_address[8*bank +: 8]
                                              | {read_slot[9*stream+3 +: 6], read_beat[2*stream +: 2]};
                end
            end
            if (bank_write_enable[bank]) begin
                bank_enable[bank] = 1'b1;
                bank_address[8*bank +: 8] = write_address;
            end
        end
    end

    // Macro read stage
    logic [GATHER_STREAMS-1:0]   stage1_valid;
    logic [GATHER_STREAMS-1:0]   stage1_positive;
    logic [GATHER_STREAMS-1:0]   stage1_tag;
    logic [3*GATHER_STREAMS-1:0] stage1_bank;
    logic [2*GATHER_STREAMS-1:0] stage1_beat;
    logic [5*GATHER_STREAMS-1:0] stage1_index;

    always_ff @(posedge clock) begin
        if (reset)
            stage1_valid <= '0;
        else
            stage1_valid <= read_valid;
    end

    always_ff @(posedge clock) begin
        stage1_positive <= read_positive;
        stage1_tag <= read_tag;
        stage1_beat <= read_beat;
        stage1_index <= read_index;
        for (int stream = 0; stream < GATHER_STREAMS; stream++)
            stage1_bank[3*stream +: 3] <= read_slot[9*stream +: 3];
    end

    // Band select stage
    logic [GATHER_STREAMS-1:0]     stage2_valid;
    logic [GATHER_STREAMS-1:0]     stage2_positive;
    logic [GATHER_STREAMS-1:0]     stage2_tag;
    logic [GATHER_STREAMS-1:0]     stage2_north;
    logic [2*GATHER_STREAMS-1:0]   stage2_beat;
    logic [5*GATHER_STREAMS-1:0]   stage2_index;
    logic [128*GATHER_STREAMS-1:0] stage2_south_data;
    logic [128*GATHER_STREAMS-1:0] stage2_north_data;

    always_ff @(posedge clock) begin
        if (reset)
            stage2_valid <= '0;
        else
            stage2_valid <= stage1_valid;
    end

    always_ff @(posedge clock) begin
        stage2_positive <= stage1_positive;
        stage2_tag <= stage1_tag;
        stage2_beat <= stage1_beat;
        stage2_index <= stage1_index;
        for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
            stage2_north[stream] <= stage1_bank[3*stream + 2];
            stage2_south_data[128*stream +: 128]
                <= bank_read_data[128*stage1_bank[3*stream +: 2] +: 128];
            stage2_north_data[128*stream +: 128]
                <= bank_read_data[512 + 128*stage1_bank[3*stream +: 2] +: 128];
        end
    end

    // Row register stage
    logic [511:0] positive_row [2];

    assign positive_row[0] = positive_row_0;
    assign positive_row[1] = positive_row_1;

    always_ff @(posedge clock) begin
        if (reset)
            row_valid <= '0;
        else
            row_valid <= stage2_valid;
    end

    always_ff @(posedge clock) begin
        row_tag <= stage2_tag;
        row_beat <= stage2_beat;
        row_index <= stage2_index;
        for (int stream = 0; stream < GATHER_STREAMS; stream++) begin
            if (stage2_positive[stream])
                row_data[128*stream +: 128]
                    <= positive_row[stage2_tag[stream]][128*stage2_beat[2*stream +: 2] +: 128];
            else if (stage2_north[stream])
                row_data[128*stream +: 128] <= stage2_north_data[128*stream +: 128];
            else
                row_data[128*stream +: 128] <= stage2_south_data[128*stream +: 128];
        end
    end

    assign idle = ~|stage1_valid & ~|stage2_valid & ~|row_valid;

endmodule
