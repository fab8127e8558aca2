// Link receive port

module rx_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_aligned_n,
    input  logic        beat_clk,
    input  logic        scan_mode,

    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [63:0] rx_data,
    input  logic        rx_sop,
    input  logic        rx_eop,
    input  logic [2:0]  rx_mod,
    input  logic        rx_err,

    input  logic        core_ready,

    output logic        beat_load,
    output logic        write_valid,
    output logic [69:0] write_data,
    input  logic [3:0]  write_free,
    input  logic        write_flush
);

    logic core_ready_synced;
    logic beat_ready;
    logic beat_valid;
    logic accept;

    sync_bit u_core_ready_sync (
        .clk       (clk),
        .scan_mode (scan_mode),
        .d         (core_ready),
        .q         (core_ready_synced)
    );

    // Offer ready only with room for the registered beat and one more
    // The free count comes straight from flip-flops, so ready is not registered again. A registered ready
    // would add a cycle to the pointer loop and stall the link at full rate with eight entries.
    assign beat_ready = core_ready_synced & ~write_flush & (write_free > {3'd0, beat_valid});
    assign accept = rx_valid & beat_ready;

    // Close ready at the reset port
    // The beat register and its flag load from beat_ready, which changes only at edges, so they agree with each other
    // at every edge. A beat loaded after the reset port falls is dropped by the aligned reset before it is written.
    assign rx_ready = beat_ready & rst_n;

    // Register the link beat
    always_ff @(posedge clk or negedge rst_aligned_n) begin
        if (!rst_aligned_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    // Open the beat register's gated clock for the edge that takes a beat
    assign beat_load = accept;

    always_ff @(posedge beat_clk) begin
        if (accept) begin
            write_data <= {rx_err, rx_mod, rx_eop, rx_sop, rx_data};
        end
    end

    // Drop a beat taken just before a flush
    assign write_valid = beat_valid & ~write_flush;

endmodule
