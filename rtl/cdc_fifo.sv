// Clock-crossing FIFO core

module cdc_fifo #(
    parameter int WIDTH = 70,
    parameter int DEPTH = 8,
    parameter int FIRST_BIT = 0,
    parameter int LAST_BIT = 0,
    parameter int START_ENTRIES = 1,
    localparam int INDEX = $clog2(DEPTH)
) (
    input  logic             scan_mode,

    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_rst_aligned_n,
    input  logic             memory_clk,
    output logic             memory_write,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,
    output logic [INDEX:0]   write_free,
    output logic             write_flush,

    input  logic             read_clk,
    input  logic             read_rst_n,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data,
    output logic             read_flush
);

    logic [WIDTH-1:0] memory [DEPTH];

    logic [INDEX:0] write_pointer;
    logic [INDEX:0] write_gray;
    logic [INDEX:0] write_gray_synced;
    logic        write_pending;
    logic        write_request;
    logic        write_acknowledge;
    logic        write_request_synced;
    logic        write_acknowledge_synced;
    logic        write_zero;
    logic        read_reset_synced_n;
    logic        write_both_reset;
    logic        write_clear;
    logic        write_enable;
    logic [INDEX:0] write_next;

    logic [INDEX:0] read_pointer;
    logic [INDEX:0] read_gray;
    logic [INDEX:0] read_gray_synced;
    logic [INDEX:0] read_seen;
    logic [INDEX:0] write_seen;
    logic        read_pending;
    logic        read_request;
    logic        read_acknowledge;
    logic        read_request_synced;
    logic        read_acknowledge_synced;
    logic        read_zero;
    logic        write_reset_synced_n;
    logic        read_both_reset;
    logic        read_clear;
    logic        read_enable;
    logic [INDEX:0] read_count;
    logic [DEPTH-1:0] last_visible;
    logic        start_wait;
    logic [INDEX:0] read_next;

    // Synchronize pointers and flush handshakes
    for (genvar i = 0; i <= INDEX; i++) begin : g_pointer_sync
        sync_bit u_write_gray_sync (
            .clk       (read_clk),
            .scan_mode (scan_mode),
            .d         (write_gray[i]),
            .q         (write_gray_synced[i])
        );
        sync_bit u_read_gray_sync (
            .clk       (write_clk),
            .scan_mode (scan_mode),
            .d         (read_gray[i]),
            .q         (read_gray_synced[i])
        );
    end

    sync_bit u_write_request_sync (
        .clk       (read_clk),
        .scan_mode (scan_mode),
        .d         (write_request),
        .q         (write_request_synced)
    );

    sync_bit u_write_acknowledge_sync (
        .clk       (read_clk),
        .scan_mode (scan_mode),
        .d         (write_acknowledge),
        .q         (write_acknowledge_synced)
    );

    sync_bit u_read_request_sync (
        .clk       (write_clk),
        .scan_mode (scan_mode),
        .d         (read_request),
        .q         (read_request_synced)
    );

    sync_bit u_read_acknowledge_sync (
        .clk       (write_clk),
        .scan_mode (scan_mode),
        .d         (read_acknowledge),
        .q         (read_acknowledge_synced)
    );

    // Bring each side's reset to the other side
    sync_bit u_read_reset_sync (
        .clk       (write_clk),
        .scan_mode (scan_mode),
        .d         (read_rst_n),
        .q         (read_reset_synced_n)
    );

    sync_bit u_write_reset_sync (
        .clk       (read_clk),
        .scan_mode (scan_mode),
        .d         (write_rst_n),
        .q         (write_reset_synced_n)
    );

    // Flush handshake, write side
    // A reset leaves a flush pending. The request rises only once the far acknowledge reads 0, so that an
    // acknowledge of an earlier flush is never taken for this one. It falls once the far side acknowledges
    // and both pointers read zero here. The request, the acknowledge and the pointers have no reset, so a
    // second reset never withdraws a raised request or ends a flush that the far side still holds. Only an
    // overlap of both resets clears the acknowledges. The pending flag takes the aligned reset and is set one edge
    // after assertion, because it holds back the write enable, and an asynchronous set could change that enable
    // inside the capture window of the storage and the pointer. The request still rises at the first edge, from the
    // reset itself.
    always_ff @(posedge write_clk or negedge write_rst_aligned_n) begin
        if (!write_rst_aligned_n) begin
            write_pending <= 1'b1;
        end else if (write_request) begin
            write_pending <= 1'b0;
        end
    end

    assign write_zero = (write_gray == '0) & (read_gray_synced == '0);

    always_ff @(posedge write_clk) begin
        if (read_acknowledge_synced) begin
            if (!write_pending && write_zero) begin
                write_request <= 1'b0;
            end
        end else begin
            write_request <= write_request | write_pending | ~write_rst_n;
        end
    end

    // Acknowledge a read-side flush until both pointers read zero here
    // The acknowledge is held at 0 while both sides are in reset, because at power-up both acknowledges can start
    // at 1 and each would wait for the other forever. The pending flags then raise both requests, and the flush
    // clears the pointers. A reset of this side alone leaves the acknowledge to the handshake.
    assign write_both_reset = ~write_rst_n & ~read_reset_synced_n;

    always_ff @(posedge write_clk) begin
        if (write_both_reset) begin
            write_acknowledge <= 1'b0;
        end else begin
            write_acknowledge <= read_request_synced | (write_acknowledge & ~write_zero);
        end
    end

    assign write_flush = write_pending | write_request | write_acknowledge |
                         read_request_synced | read_acknowledge_synced;

    // Write pointer
    // The pointer returns to zero only while the read side is known to be in its flush, because it requests
    // one or acknowledges this side's request. Neither side moves its pointer again until the other has
    // seen both pointers at zero, so a pointer change that is still crossing never meets a restarted FIFO.
    assign write_ready = ~write_flush & (write_free != '0);
    assign write_enable = write_valid & write_ready;
    assign write_next = write_pointer + 1'b1;
    assign write_clear = read_request_synced | (write_request & read_acknowledge_synced);

    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_enable) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    // Write the storage on its gated clock
    // The root gate above memory_clk opens for the edge that ends each cycle with memory_write high, so
    // the first write after a quiet spell is taken like any other.
    assign memory_write = write_enable;

    always_ff @(posedge memory_clk) begin
        if (write_enable) begin
            memory[write_pointer[INDEX-1:0]] <= write_data;
        end
    end

    // Count free entries as the write side sees them
    always_comb begin
        read_seen[INDEX] = read_gray_synced[INDEX];
        for (int i = INDEX - 1; i >= 0; i--) begin
            read_seen[i] = read_seen[i+1] ^ read_gray_synced[i];
        end
    end

    assign write_free = (INDEX+1)'(DEPTH) - (write_pointer - read_seen);

    // Flush handshake, read side
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pending <= 1'b1;
        end else if (read_request) begin
            read_pending <= 1'b0;
        end
    end

    assign read_zero = (read_gray == '0) & (write_gray_synced == '0);

    always_ff @(posedge read_clk) begin
        if (write_acknowledge_synced) begin
            if (!read_pending && read_zero) begin
                read_request <= 1'b0;
            end
        end else begin
            read_request <= read_request | read_pending;
        end
    end

    // Acknowledge a write-side flush until both pointers read zero here, held at 0 while both sides are in reset
    assign read_both_reset = ~read_rst_n & ~write_reset_synced_n;

    always_ff @(posedge read_clk) begin
        if (read_both_reset) begin
            read_acknowledge <= 1'b0;
        end else begin
            read_acknowledge <= write_request_synced | (read_acknowledge & ~read_zero);
        end
    end

    assign read_flush = read_pending | read_request | read_acknowledge |
                        write_request_synced | write_acknowledge_synced;

    // Convert the synchronized write pointer to binary
    always_comb begin
        write_seen[INDEX] = write_gray_synced[INDEX];
        for (int i = INDEX - 1; i >= 0; i--) begin
            write_seen[i] = write_seen[i+1] ^ write_gray_synced[i];
        end
    end

    // Hold back the first entry of a packet
    // With START_ENTRIES above 1, an entry with FIRST_BIT set is shown only once that many entries, or an entry with
    // LAST_BIT set, are visible. A reader that takes one entry per cycle from there never runs dry, because the
    // later entries cross faster than they are read and the count covers the spread of the pointer latency.
    assign read_count = write_seen - read_pointer;

    if (START_ENTRIES > 1) begin : g_start_wait
        always_comb begin
            for (int i = 0; i < DEPTH; i++) begin
                last_visible[i] = memory[i][LAST_BIT] & ({1'b0, INDEX'(i - read_pointer)} < read_count);
            end
        end

        assign start_wait = read_data[FIRST_BIT] & (read_count < (INDEX+1)'(START_ENTRIES)) & ~|last_visible;
    end else begin : g_no_start_wait
        assign last_visible = '0;
        assign start_wait = 1'b0;
    end

    assign read_valid = ~read_flush & (read_gray != write_gray_synced) & ~start_wait;
    assign read_enable = read_valid & read_ready;
    assign read_next = read_pointer + 1'b1;

    // Clear the read pointer while the write side is in its flush, as the write pointer
    assign read_clear = write_request_synced | (read_request & write_acknowledge_synced);

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read_enable) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    // Read the entry that the synchronized write pointer has released
    assign read_data = memory[read_pointer[INDEX-1:0]];

endmodule
