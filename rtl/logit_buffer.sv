// Logit buffer, a 256 x 64 SRAM holding ID, x and the mask flag at entry
// 128 * tag + draw. Writes pass through a four-entry FIFO and take even cycles, and
// reads take odd ones. A flag per entry marks it written and not yet read, so a write
// for the next query on the same tag waits until the entry has been read, and a read
// waits until it has been written. The SRAM inputs are registered, so read data
// arrives two cycles after the request.
module logit_buffer (
    input  logic        clock,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic        write_valid,
    output logic        write_ready,
    input  logic        write_tag,
    input  logic [6:0]  write_entry,
    input  logic [23:0] write_id,
    input  logic [25:0] write_x,
    input  logic        write_masked,
    input  logic        read_valid,
    output logic        read_ready,
    input  logic        read_tag,
    input  logic [6:0]  read_entry,
    output logic        read_data_valid,
    output logic [23:0] read_id,
    output logic [25:0] read_x,
    output logic        read_masked,
    output logic        idle
);

    logic [3:0][7:0]  queue_address;
    logic [3:0][50:0] queue_data;
    logic [1:0]       queue_head;
    logic [1:0]       queue_tail;
    logic [2:0]       queue_count;

    logic [255:0]     pending;
    logic             write_slot;
    logic [7:0]       head_address;
    logic [7:0]       read_address;
    logic             issue_write;
    logic             issue_read;
    logic             push;

    logic             memory_enable;
    logic             memory_write;
    logic [7:0]       memory_address;
    logic [50:0]      memory_write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]      memory_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic             read_issued;

    // write FIFO
    assign write_ready = queue_count != 3'd4;
    assign push        = write_valid && write_ready;

    always_ff @(posedge clock) begin
        if (push) begin
            queue_address[queue_tail] <= {write_tag, write_entry};
            queue_data[queue_tail]    <= {write_masked, write_x, write_id};
        end
    end

    // port schedule
    assign head_address = queue_address[queue_head];
    assign read_address = {read_tag, read_entry};
    assign issue_write  = write_slot && queue_count != 3'd0 && !pending[head_address];
    assign read_ready   = !write_slot && pending[read_address];
    assign issue_read   = read_valid && read_ready;

    always_ff @(posedge clock) begin
        if (reset) begin
            write_slot  <= 1'b1;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
            pending     <= '0;
        end else begin
            write_slot <= !write_slot;
            if (push)
                queue_tail <= queue_tail + 2'd1;
            if (issue_write)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + 3'(push) - 3'(issue_write);
            if (issue_write)
                pending[head_address] <= 1'b1;
            if (issue_read)
                pending[read_address] <= 1'b0;
        end
    end

    // SRAM port register
    always_ff @(posedge clock) begin
        if (reset) begin
            memory_enable   <= 1'b0;
            read_issued     <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            memory_enable   <= issue_write || issue_read;
            read_issued     <= issue_read;
            read_data_valid <= read_issued;
        end
    end

    always_ff @(posedge clock) begin
        if (issue_write || issue_read) begin
            memory_write   <= issue_write;
            memory_address <= issue_write ? head_address : read_address;
        end
        if (issue_write)
            memory_write_data <= queue_data[queue_head];
    end

    sram_256x64 u_memory (
        .clock        (clock),
        .scan_enable  (scan_enable),
        .enable       (memory_enable),
        .write_enable (memory_write),
        .address      (memory_address),
        .write_data   ({13'd0, memory_write_data}),
        .read_data    (memory_read_data)
    );

    assign read_id     = memory_read_data[23:0];
    assign read_x      = memory_read_data[49:24];
    assign read_masked = memory_read_data[50];

    assign idle = queue_count == 3'd0 && !memory_enable && !read_data_valid;

endmodule
