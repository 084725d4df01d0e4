// Kahawai-SSE sampled-softmax output engine, dual-stream derivative
// Written by scripts/dual_files.py from rtl/sse_engine.sv: the module name and the stream count differ.
module sse_engine_dual #(
    parameter int GATHER_STREAMS = 2
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,

    input  logic [511:0] query_tdata,
    input  logic [39:0]  query_tuser,
    input  logic         query_tlast,
    input  logic         query_tvalid,
    output logic         query_tready,

    input  logic [127:0] refill_tdata,
    input  logic [12:0]  refill_tuser,
    input  logic         refill_tlast,
    input  logic         refill_tvalid,
    output logic         refill_tready,

    output logic [63:0]  grad_tdata,
    output logic [15:0]  grad_tuser,
    output logic         grad_tlast,
    output logic         grad_tvalid,
    input  logic         grad_tready,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    // hburst, hprot and hmastlock are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic         ahb_hmastlock,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         ahb_hready,
    input  logic [31:0]  ahb_hwdata,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic         scan_en,
    // scan_in is connected when the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    localparam int STREAMS = GATHER_STREAMS;

    assign scan_out = 8'd0;

    // Resets
    logic core_port_reset_n;
    logic core_reset;
    logic fabric_reset_n_core;
    logic core_reset_n_fabric;

    reset_sync u_core_reset_sync (
        .clock        (core_clk),
        .reset_n      (core_rst_n),
        .scan_enable  (scan_en),
        .port_reset_n (core_port_reset_n),
        .reset        (core_reset)
    );

    // fabric_rst_n is timed at the port against fabric_clk, with 1100 ps of its 2500 ps
    // taken outside. It is registered on fabric_clk before it crosses, so that the core's
    // synchronizer has a register, not the port, at the start of its bounded path.
    logic fabric_reset_n_registered;

    always_ff @(posedge fabric_clk) begin
        fabric_reset_n_registered <= fabric_rst_n;
    end

    sync_2ff u_fabric_reset_to_core (
        .clock    (core_clk),
        .data_in  (fabric_reset_n_registered),
        .data_out (fabric_reset_n_core)
    );

    sync_2ff u_core_reset_to_fabric (
        .clock    (fabric_clk),
        .data_in  (core_rst_n),
        .data_out (core_reset_n_fabric)
    );

    // Core control and register crossings
    logic        core_crossing_reset;
    logic        fabric_crossing_reset;
    logic        config_source_valid;
    logic        config_source_ready;
    logic [65:0] config_source_data;
    logic        config_valid;
    logic [65:0] config_data;
    logic        status_source_valid;
    logic [98:0] status_source_data;
    logic        status_valid;
    logic [98:0] status_data;
    logic [1:0]  error_level;
    logic [1:0]  error_acknowledge;

    logic        core_ready;
    logic        hold_queries;
    logic        seed_pending;
    logic [63:0] seed;
    logic        seed_take;
    logic        framing_error;
    logic        address_error;
    logic        summary_sent;
    logic [1:0]  stall_increment;
    logic        masked_draw;
    logic        refill_active;
    logic        engine_idle;

    core_control u_core_control (
        .clock                 (core_clk),
        .reset                 (core_reset),
        .scan_enable           (scan_en),
        .fabric_reset_n_synced (fabric_reset_n_core),
        .crossing_reset        (core_crossing_reset),
        .config_valid          (config_valid),
        .config_data           (config_data),
        .core_ready            (core_ready),
        .hold_queries          (hold_queries),
        .seed_pending          (seed_pending),
        .seed                  (seed),
        .seed_take             (seed_take),
        .framing_error         (framing_error),
        .address_error         (address_error),
        .error_level           (error_level),
        .error_acknowledge     (error_acknowledge),
        .summary_sent          (summary_sent),
        .stall_increment       (stall_increment),
        .masked_draw           (masked_draw),
        .refill_active         (refill_active),
        .idle                  (engine_idle),
        .status_valid          (status_source_valid),
        .status_data           (status_source_data)
    );

    cdc_handshake #(
        .WIDTH (66)
    ) u_config_crossing (
        .source_clock      (fabric_clk),
        .source_reset      (fabric_crossing_reset),
        .source_valid      (config_source_valid),
        .source_ready      (config_source_ready),
        .source_data       (config_source_data),
        .destination_clock (core_clk),
        .destination_reset (core_crossing_reset),
        .destination_valid (config_valid),
        .destination_data  (config_data)
    );

    cdc_handshake #(
        .WIDTH (99)
    ) u_status_crossing (
        .source_clock      (core_clk),
        .source_reset      (core_crossing_reset),
        .source_valid      (status_source_valid),
        // the snapshot goes whenever the crossing is free, so its ready is not needed
        /* verilator lint_off PINCONNECTEMPTY */
        .source_ready      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .source_data       (status_source_data),
        .destination_clock (fabric_clk),
        .destination_reset (fabric_crossing_reset),
        .destination_valid (status_valid),
        .destination_data  (status_data)
    );

    ahb_regs #(
        .GATHER_STREAMS (STREAMS)
    ) u_ahb_regs (
        .clock               (fabric_clk),
        .reset_n             (fabric_rst_n),
        .scan_enable         (scan_en),
        .core_reset_n_synced (core_reset_n_fabric),
        .crossing_reset      (fabric_crossing_reset),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hready          (ahb_hready),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .config_valid        (config_source_valid),
        .config_ready        (config_source_ready),
        .config_data         (config_source_data),
        .status_valid        (status_valid),
        .status_data         (status_data),
        .error_level         (error_level),
        .error_acknowledge   (error_acknowledge)
    );

    // Query port and buffer
    logic [1:0]   entry_valid;
    logic [511:0] query_vector_0;
    logic [511:0] query_vector_1;
    logic [511:0] positive_row_0;
    logic [511:0] positive_row_1;
    logic [23:0]  positive_id_0;
    logic [23:0]  positive_id_1;
    logic [15:0]  positive_log2q_0;
    logic [15:0]  positive_log2q_1;
    logic         release_valid;
    logic         release_tag;
    logic         query_block;
    logic         query_port_idle;
    logic         query_idle;

    query_in u_query_in (
        .clock            (core_clk),
        .reset            (core_reset),
        .port_reset_n     (core_port_reset_n),
        .scan_enable      (scan_en),
        .query_tdata      (query_tdata),
        .query_tuser      (query_tuser),
        .query_tlast      (query_tlast),
        .query_tvalid     (query_tvalid),
        .query_tready     (query_tready),
        .accept_enable    (core_ready & ~hold_queries),
        .refill_block     (query_block),
        .refill_active    (refill_active),
        .release_valid    (release_valid),
        .release_tag      (release_tag),
        .entry_valid      (entry_valid),
        .query_vector_0   (query_vector_0),
        .query_vector_1   (query_vector_1),
        .positive_row_0   (positive_row_0),
        .positive_row_1   (positive_row_1),
        .positive_id_0    (positive_id_0),
        .positive_id_1    (positive_id_1),
        .positive_log2q_0 (positive_log2q_0),
        .positive_log2q_1 (positive_log2q_1),
        .framing_error    (framing_error),
        .port_idle        (query_port_idle),
        .idle             (query_idle)
    );

    // Refill port
    logic         sampler_idle;
    logic         gather_idle;
    logic         slot_write_valid;
    logic [7:0]   slot_write_address;
    logic         bank_write_valid;
    logic [2:0]   bank_write_bank;
    logic [7:0]   bank_write_address;
    logic [127:0] refill_write_data;

    refill_in u_refill_in (
        .clock              (core_clk),
        .reset              (core_reset),
        .port_reset_n       (core_port_reset_n),
        .refill_tdata       (refill_tdata),
        .refill_tuser       (refill_tuser),
        .refill_tlast       (refill_tlast),
        .refill_tvalid      (refill_tvalid),
        .refill_tready      (refill_tready),
        .drain_done         (query_port_idle & sampler_idle & gather_idle),
        .query_block        (query_block),
        .refill_active      (refill_active),
        .slot_write_valid   (slot_write_valid),
        .slot_write_address (slot_write_address),
        .bank_write_valid   (bank_write_valid),
        .bank_write_bank    (bank_write_bank),
        .bank_write_address (bank_write_address),
        .write_data         (refill_write_data),
        .address_error      (address_error)
    );

    // Sampler and slot table
    logic         slot_enable;
    logic         slot_write_enable;
    logic [7:0]   slot_address;
    logic [127:0] slot_write_data;
    logic [127:0] slot_read_data;

    logic         alloc_valid;
    logic         alloc_ready;
    logic [4:0]   alloc_index;
    logic [23:0]  alloc_id;
    logic [15:0]  alloc_log2q;
    logic         alloc_masked;
    logic         alloc_positive;
    logic         alloc_tag;
    logic         alloc_last;

    logic         push_valid;
    logic         push_ready;
    logic         push_positive;
    logic         push_tag;
    logic [8:0]   push_slot;
    logic [4:0]   push_index;
    logic         last_allocated;
    logic         last_allocated_tag;

    alias_sampler u_sampler (
        .clock                (core_clk),
        .reset                (core_reset),
        .entry_valid          (entry_valid),
        .positive_id_0        (positive_id_0),
        .positive_id_1        (positive_id_1),
        .positive_log2q_0     (positive_log2q_0),
        .positive_log2q_1     (positive_log2q_1),
        .release_valid        (release_valid),
        .release_tag          (release_tag),
        .seed_pending         (seed_pending),
        .seed                 (seed),
        .seed_take            (seed_take),
        .refill_write_valid   (slot_write_valid),
        .refill_write_address (slot_write_address),
        .refill_write_data    (refill_write_data),
        .slot_enable          (slot_enable),
        .slot_write_enable    (slot_write_enable),
        .slot_address         (slot_address),
        .slot_write_data      (slot_write_data),
        .slot_read_data       (slot_read_data),
        .alloc_valid          (alloc_valid),
        .alloc_ready          (alloc_ready),
        .alloc_index          (alloc_index),
        .alloc_id             (alloc_id),
        .alloc_log2q          (alloc_log2q),
        .alloc_masked         (alloc_masked),
        .alloc_positive       (alloc_positive),
        .alloc_tag            (alloc_tag),
        .alloc_last           (alloc_last),
        .push_valid           (push_valid),
        .push_ready           (push_ready),
        .push_positive        (push_positive),
        .push_tag             (push_tag),
        .push_slot            (push_slot),
        .push_index           (push_index),
        .last_allocated       (last_allocated),
        .last_allocated_tag   (last_allocated_tag),
        .masked_draw          (masked_draw),
        .idle                 (sampler_idle)
    );

    sram_256x128 u_slot_table (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (slot_enable),
        .write_enable (slot_write_enable),
        .address      (slot_address),
        .write_data   (slot_write_data),
        .read_data    (slot_read_data)
    );

    // Gather scheduler
    logic [STREAMS-1:0]   read_valid;
    logic [STREAMS-1:0]   read_positive;
    logic [STREAMS-1:0]   read_tag;
    logic [9*STREAMS-1:0] read_slot;
    logic [2*STREAMS-1:0] read_beat;
    logic [5*STREAMS-1:0] read_index;
    logic                 stall_valid;
    logic [12:0]          stall_count;

    gather_sched #(
        .GATHER_STREAMS (STREAMS)
    ) u_gather (
        .clock              (core_clk),
        .reset              (core_reset),
        .push_valid         (push_valid),
        .push_ready         (push_ready),
        .push_positive      (push_positive),
        .push_tag           (push_tag),
        .push_slot          (push_slot),
        .push_index         (push_index),
        .last_allocated     (last_allocated),
        .last_allocated_tag (last_allocated_tag),
        .read_valid         (read_valid),
        .read_positive      (read_positive),
        .read_tag           (read_tag),
        .read_slot          (read_slot),
        .read_beat          (read_beat),
        .read_index         (read_index),
        .stall_valid        (stall_valid),
        .stall_count        (stall_count),
        .stall_increment    (stall_increment),
        .release_valid      (release_valid),
        .release_tag        (release_tag),
        .idle               (gather_idle)
    );

    // Row banks and bank mux
    logic [7:0]             bank_enable;
    logic [7:0]             bank_write_enable;
    logic [63:0]            bank_address;
    logic [1023:0]          bank_read_data;
    logic [STREAMS-1:0]     row_valid;
    logic [2*STREAMS-1:0]   row_beat;
    logic [128*STREAMS-1:0] row_data;
    logic [STREAMS-1:0]     row_tag;
    logic [5*STREAMS-1:0]   row_index;
    logic                   mux_idle;

    bank_mux #(
        .GATHER_STREAMS (STREAMS)
    ) u_bank_mux (
        .clock             (core_clk),
        .reset             (core_reset),
        .read_valid        (read_valid),
        .read_positive     (read_positive),
        .read_tag          (read_tag),
        .read_slot         (read_slot),
        .read_beat         (read_beat),
        .read_index        (read_index),
        .write_valid       (bank_write_valid),
        .write_bank        (bank_write_bank),
        .write_address     (bank_write_address),
        .positive_row_0    (positive_row_0),
        .positive_row_1    (positive_row_1),
        .bank_enable       (bank_enable),
        .bank_write_enable (bank_write_enable),
        .bank_address      (bank_address),
        .bank_read_data    (bank_read_data),
        .row_valid         (row_valid),
        .row_beat          (row_beat),
        .row_data          (row_data),
        .row_tag           (row_tag),
        .row_index         (row_index),
        .idle              (mux_idle)
    );

    sram_256x128 u_bank0 (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (bank_enable[0]),
        .write_enable (bank_write_enable[0]),
        .address      (bank_address[7:0]),
        .write_data   (refill_write_data),
        .read_data    (bank_read_data[127:0])
    );

    sram_256x128 u_bank1 (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (bank_enable[1]),
        .write_enable (bank_write_enable[1]),
        .address      (bank_address[15:8]),
        .write_data   (refill_write_data),
        .read_data    (bank_read_data[255:128])
    );

    sram_256x128 u_bank2 (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (bank_enable[2]),
        .write_enable (bank_write_enable[2]),
        .address      (bank_address[23:16]),
        .write_data   (refill_write_data),
        .read_data    (bank_read_data[383:256])
    );

    sram_256x128 u_bank3 (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (bank_enable[3]),
        .write_enable (bank_write_enable[3]),
        .address      (bank_address[31:24]),
        .write_data   (refill_write_data),
        .read_data    (bank_read_data[511:384])
    );

    sram_256x128 u_bank4 (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (bank_enable[4]),
        .write_enable (bank_write_enable[4]),
        .address      (bank_address[39:32]),
        .write_data   (refill_write_data),
        .read_data    (bank_read_data[639:512])
    );

    sram_256x128 u_bank5 (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (bank_enable[5]),
        .write_enable (bank_write_enable[5]),
        .address      (bank_address[47:40]),
        .write_data   (refill_write_data),
        .read_data    (bank_read_data[767:640])
    );

    sram_256x128 u_bank6 (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (bank_enable[6]),
        .write_enable (bank_write_enable[6]),
        .address      (bank_address[55:48]),
        .write_data   (refill_write_data),
        .read_data    (bank_read_data[895:768])
    );

    sram_256x128 u_bank7 (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .enable       (bank_enable[7]),
        .write_enable (bank_write_enable[7]),
        .address      (bank_address[63:56]),
        .write_data   (refill_write_data),
        .read_data    (bank_read_data[1023:896])
    );

    // Dot streams
    logic [STREAMS-1:0]    z_valid;
    logic [32*STREAMS-1:0] z;
    logic [5*STREAMS-1:0]  z_index;

    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
        dot_stream u_dot_stream (
            .clock          (core_clk),
            .reset          (core_reset),
            .scan_enable    (scan_en),
            .row_valid      (row_valid[stream]),
            .row_beat       (row_beat[2*stream +: 2]),
            .row_data       (row_data[128*stream +: 128]),
            .row_tag        (row_tag[stream]),
            .row_index      (row_index[5*stream +: 5]),
            .query_vector_0 (query_vector_0),
            .query_vector_1 (query_vector_1),
            .z_valid        (z_valid[stream]),
            .z              (z[32*stream +: 32]),
            .z_index        (z_index[5*stream +: 5])
        );
    end

    // Reorder buffer
    logic        order_valid;
    logic        order_ready;
    logic [31:0] order_z;
    logic [23:0] order_id;
    logic [15:0] order_log2q;
    logic        order_masked;
    logic        order_positive;
    logic        order_tag;
    logic        order_last;
    logic        reorder_idle;

    reorder #(
        .GATHER_STREAMS (STREAMS)
    ) u_reorder (
        .clock          (core_clk),
        .reset          (core_reset),
        .alloc_valid    (alloc_valid),
        .alloc_ready    (alloc_ready),
        .alloc_index    (alloc_index),
        .alloc_id       (alloc_id),
        .alloc_log2q    (alloc_log2q),
        .alloc_masked   (alloc_masked),
        .alloc_positive (alloc_positive),
        .alloc_tag      (alloc_tag),
        .alloc_last     (alloc_last),
        .z_valid        (z_valid),
        .z              (z),
        .z_index        (z_index),
        .out_valid      (order_valid),
        .out_ready      (order_ready),
        .out_z          (order_z),
        .out_id         (order_id),
        .out_log2q      (order_log2q),
        .out_masked     (order_masked),
        .out_positive   (order_positive),
        .out_tag        (order_tag),
        .out_last       (order_last),
        .idle           (reorder_idle)
    );

    // Log-sum-exp
    logic        write_valid;
    logic        write_ready;
    logic        write_tag;
    logic [6:0]  write_entry;
    logic [23:0] write_id;
    logic [25:0] write_x;
    logic        write_masked;
    logic        result_valid;
    logic        result_ready;
    logic        result_tag;
    logic [26:0] result_lse2;
    logic [26:0] result_log2t;
    logic        result_t_empty;
    logic [25:0] result_x_pos;
    logic [23:0] result_pos_id;
    logic        lse_idle;

    lse_unit u_lse (
        .clock          (core_clk),
        .reset          (core_reset),
        .scan_enable    (scan_en),
        .in_valid       (order_valid),
        .in_ready       (order_ready),
        .in_z           (order_z),
        .in_id          (order_id),
        .in_log2q       (order_log2q),
        .in_masked      (order_masked),
        .in_positive    (order_positive),
        .in_tag         (order_tag),
        .in_last        (order_last),
        .write_valid    (write_valid),
        .write_ready    (write_ready),
        .write_tag      (write_tag),
        .write_entry    (write_entry),
        .write_id       (write_id),
        .write_x        (write_x),
        .write_masked   (write_masked),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_tag     (result_tag),
        .result_lse2    (result_lse2),
        .result_log2t   (result_log2t),
        .result_t_empty (result_t_empty),
        .result_x_pos   (result_x_pos),
        .result_pos_id  (result_pos_id),
        .idle           (lse_idle)
    );

    // Logit buffer
    logic        read_request_valid;
    logic        read_request_ready;
    logic        read_request_tag;
    logic [6:0]  read_request_entry;
    logic        read_data_valid;
    logic [23:0] read_id;
    logic [25:0] read_x;
    logic        read_masked;
    logic        buffer_idle;

    logit_buffer u_logit_buffer (
        .clock           (core_clk),
        .reset           (core_reset),
        .scan_enable     (scan_en),
        .write_valid     (write_valid),
        .write_ready     (write_ready),
        .write_tag       (write_tag),
        .write_entry     (write_entry),
        .write_id        (write_id),
        .write_x         (write_x),
        .write_masked    (write_masked),
        .read_valid      (read_request_valid),
        .read_ready      (read_request_ready),
        .read_tag        (read_request_tag),
        .read_entry      (read_request_entry),
        .read_data_valid (read_data_valid),
        .read_id         (read_id),
        .read_x          (read_x),
        .read_masked     (read_masked),
        .idle            (buffer_idle)
    );

    // Gradient pass and output
    logic        beat_valid;
    logic        beat_ready;
    logic [63:0] beat_data;
    logic [15:0] beat_user;
    logic        beat_last;
    logic        pass_idle;
    logic        output_idle;

    grad_pass u_grad_pass (
        .clock           (core_clk),
        .reset           (core_reset),
        .scan_enable     (scan_en),
        .result_valid    (result_valid),
        .result_ready    (result_ready),
        .result_tag      (result_tag),
        .result_lse2     (result_lse2),
        .result_log2t    (result_log2t),
        .result_t_empty  (result_t_empty),
        .result_x_pos    (result_x_pos),
        .result_pos_id   (result_pos_id),
        .read_valid      (read_request_valid),
        .read_ready      (read_request_ready),
        .read_tag        (read_request_tag),
        .read_entry      (read_request_entry),
        .read_data_valid (read_data_valid),
        .read_id         (read_id),
        .read_x          (read_x),
        .read_masked     (read_masked),
        .stall_valid     (stall_valid),
        .stall_count     (stall_count),
        .beat_valid      (beat_valid),
        .beat_ready      (beat_ready),
        .beat_data       (beat_data),
        .beat_user       (beat_user),
        .beat_last       (beat_last),
        .idle            (pass_idle)
    );

    grad_out u_grad_out (
        .clock        (core_clk),
        .reset        (core_reset),
        .port_reset_n (core_port_reset_n),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .beat_user    (beat_user),
        .beat_last    (beat_last),
        .grad_tdata   (grad_tdata),
        .grad_tuser   (grad_tuser),
        .grad_tlast   (grad_tlast),
        .grad_tvalid  (grad_tvalid),
        .grad_tready  (grad_tready),
        .summary_sent (summary_sent),
        .idle         (output_idle)
    );

    // Engine idle for STATUS
    assign engine_idle = query_idle & sampler_idle & gather_idle & mux_idle
                       & reorder_idle & lse_idle & buffer_idle & pass_idle & output_idle;

endmodule
