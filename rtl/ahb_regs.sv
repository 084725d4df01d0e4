// AHB-Lite register block on fabric_clk, with the fabric side of the crossings.
// Reads are decoded in the address phase into the registered hrdata, using the values
// that the write in its data phase will leave, so a read right after a write returns
// the new contents. The configuration is sent to the core after every write of CONTROL
// or SEED_HI, after a fabric reset and after the core has been reset.
module ahb_regs #(
    parameter int GATHER_STREAMS = 1
) (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_enable,
    input  logic         core_reset_n_synced,
    output logic         crossing_reset,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    // htrans[0] is ignored, SEQ and NONSEQ are served alike
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic         ahb_hready,
    input  logic [31:0]  ahb_hwdata,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    output logic         config_valid,
    input  logic         config_ready,
    output logic [65:0]  config_data,

    input  logic         status_valid,
    input  logic [98:0]  status_data,

    input  logic [1:0]   error_level,
    output logic [1:0]   error_acknowledge
);

    localparam logic [31:0] VERSION = 32'h5345_0100;

    localparam logic [9:0] WORD_VERSION = 10'h000;
    localparam logic [9:0] WORD_CONTROL = 10'h001;
    localparam logic [9:0] WORD_SEED_LO = 10'h002;
    localparam logic [9:0] WORD_SEED_HI = 10'h003;
    localparam logic [9:0] WORD_STATUS  = 10'h004;
    localparam logic [9:0] WORD_ERROR   = 10'h005;
    localparam logic [9:0] WORD_QUERIES = 10'h006;
    localparam logic [9:0] WORD_STALLS  = 10'h007;
    localparam logic [9:0] WORD_MASKED  = 10'h008;
    localparam logic [9:0] WORD_PARAMETERS = 10'h009;
    localparam logic [1:0] STREAMS = GATHER_STREAMS[1:0];

    // Resets, held inactive in scan shift
    logic port_reset_n;
    logic reset;
    logic core_reset_seen;

    assign port_reset_n = reset_n | scan_enable;
    assign reset = ~port_reset_n;
    assign core_reset_seen = ~core_reset_n_synced & ~scan_enable;
    assign crossing_reset = reset | core_reset_seen;

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

    // Address phase
    logic       transfer;
    logic [3:0] lanes;

    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

    always_comb begin
        case (ahb_hsize)
            3'd0:    lanes = 4'b0001 << ahb_haddr[1:0];
            3'd1:    lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
            default: lanes = 4'b1111;
        endcase
    end

    // Data phase
    // The write flag takes the reset asynchronously so that a reset in mid-transfer
    // drops the write.
    logic       write_pending;
    logic [9:0] write_word;
    logic [3:0] write_lanes;

    always_ff @(posedge clock or negedge port_reset_n) begin
        if (!port_reset_n)
            write_pending <= 1'b0;
        else
            write_pending <= transfer & ahb_hwrite;
    end

    always_ff @(posedge clock) begin
        if (transfer && ahb_hwrite) begin
            write_word <= ahb_haddr[11:2];
            write_lanes <= lanes;
        end
    end

    logic [31:0] write_mask;
    logic        write_control;
    logic        write_seed_lo;
    logic        write_seed_hi;
    logic        write_error;

    assign write_mask = {{8{write_lanes[3]}}, {8{write_lanes[2]}},
                         {8{write_lanes[1]}}, {8{write_lanes[0]}}};
    assign write_control = write_pending & (write_word == WORD_CONTROL);
    assign write_seed_lo = write_pending & (write_word == WORD_SEED_LO);
    assign write_seed_hi = write_pending & (write_word == WORD_SEED_HI);
    assign write_error = write_pending & (write_word == WORD_ERROR);

    // Registers and their next values
    logic        control;
    logic [31:0] seed_lo;
    logic [31:0] seed_hi;
    logic [1:0]  error;
    logic        transfer_pending;
    logic        seed_new;

    logic        control_next;
    logic [31:0] seed_lo_next;
    logic [31:0] seed_hi_next;
    logic [1:0]  error_next;
    logic [1:0]  error_set;
    logic        transfer_start;
    logic        transfer_pending_next;
    logic        seed_new_next;

    assign control_next = (write_control & write_lanes[0]) ? ahb_hwdata[0] : control;
    assign seed_lo_next = write_seed_lo ? ((seed_lo & ~write_mask) | (ahb_hwdata & write_mask)) : seed_lo;
    assign seed_hi_next = write_seed_hi ? ((seed_hi & ~write_mask) | (ahb_hwdata & write_mask)) : seed_hi;

    // Set wins over a clear in the same cycle
    assign error_next = error_set
                      | (error & ~({2{write_error & write_lanes[0]}} & ahb_hwdata[1:0]));

    assign config_valid = transfer_pending & ~core_reset_seen;
    assign transfer_start = config_valid & config_ready;
    assign transfer_pending_next = write_control | write_seed_hi | core_reset_seen
                                 | (transfer_pending & ~transfer_start);
    assign seed_new_next = write_seed_hi | core_reset_seen | (seed_new & ~transfer_start);

    assign config_data = {seed_new, control, seed_hi, seed_lo};

    always_ff @(posedge clock) begin
        if (reset) begin
            control <= 1'b0;
            seed_lo <= 32'd0;
            seed_hi <= 32'd0;
            error <= 2'b00;
            transfer_pending <= 1'b1;
            seed_new <= 1'b1;
        end else begin
            control <= control_next;
            seed_lo <= seed_lo_next;
            seed_hi <= seed_hi_next;
            error <= error_next;
            transfer_pending <= transfer_pending_next;
            seed_new <= seed_new_next;
        end
    end

    // Error levels from the core
    logic [1:0] level_synced;

    sync_2ff u_framing_level_sync (
        .clock    (clock),
        .data_in  (error_level[0]),
        .data_out (level_synced[0])
    );

    sync_2ff u_address_level_sync (
        .clock    (clock),
        .data_in  (error_level[1]),
        .data_out (level_synced[1])
    );

    assign error_set = level_synced & ~error_acknowledge;

    always_ff @(posedge clock) begin
        if (crossing_reset)
            error_acknowledge <= 2'b00;
        else
            error_acknowledge <= level_synced;
    end

    // Status snapshot
    logic        core_ready;
    logic        refill_active;
    logic        idle;
    logic [31:0] query_count;
    logic [31:0] stall_count;
    logic [31:0] masked_count;

    always_ff @(posedge clock) begin
        if (crossing_reset) begin
            idle <= 1'b0;
            refill_active <= 1'b0;
            core_ready <= 1'b0;
            query_count <= 32'd0;
            stall_count <= 32'd0;
            masked_count <= 32'd0;
        end else if (status_valid) begin
            idle <= status_data[98];
            refill_active <= status_data[97];
            core_ready <= status_data[96];
            query_count <= status_data[95:64];
            stall_count <= status_data[63:32];
            masked_count <= status_data[31:0];
        end
    end

    // Read data
    logic        config_busy_next;
    logic [31:0] read_value;

    assign config_busy_next = transfer_pending_next | transfer_start | ~config_ready;

    always_comb begin
        case (ahb_haddr[11:2])
            WORD_VERSION: read_value = VERSION;
            WORD_CONTROL: read_value = {31'd0, control_next};
            WORD_SEED_LO: read_value = seed_lo_next;
            WORD_SEED_HI: read_value = seed_hi_next;
            WORD_STATUS:  read_value = {28'd0, idle, refill_active, config_busy_next, core_ready};
            WORD_ERROR:   read_value = {30'd0, error_next};
            WORD_QUERIES: read_value = query_count;
            WORD_STALLS:  read_value = stall_count;
            WORD_MASKED:  read_value = masked_count;
            WORD_PARAMETERS: read_value = {30'd0, STREAMS};
            default:      read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clock or negedge port_reset_n) begin
        if (!port_reset_n)
            ahb_hrdata <= 32'd0;
        else if (transfer && !ahb_hwrite)
            ahb_hrdata <= read_value;
    end

endmodule
