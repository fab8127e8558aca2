// Transmit clock-crossing FIFO

module tx_fifo (
    input  logic        scan_mode,

    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_rst_aligned_n,
    input  logic        memory_clk,
    output logic        memory_write,
    input  logic        txf_valid,
    output logic        txf_ready,
    input  logic [63:0] txf_data,
    input  logic        txf_sop,
    input  logic        txf_eop,
    input  logic [2:0]  txf_mod,
    output logic        txf_flush,

    input  logic        read_clk,
    input  logic        read_rst_n,
    output logic        read_valid,
    input  logic        read_ready,
    output logic [68:0] read_data,
    output logic        read_flush
);

    // Pack the beat with its flags
    // Sixteen entries cover the pointer round trip with synchronizer jitter at the link's full rate, and a segment
    // starts only with five of its beats, or all of it, visible, so that it then leaves in consecutive cycles.
    cdc_fifo #(
        .WIDTH         (69),
        .DEPTH         (16),
        .FIRST_BIT     (64),
        .LAST_BIT      (65),
        .START_ENTRIES (5)
    ) u_fifo (
        .scan_mode           (scan_mode),
        .write_clk           (write_clk),
        .write_rst_n         (write_rst_n),
        .write_rst_aligned_n (write_rst_aligned_n),
        .memory_clk          (memory_clk),
        .memory_write        (memory_write),
        .write_valid         (txf_valid),
        .write_ready         (txf_ready),
        .write_data          ({txf_mod, txf_eop, txf_sop, txf_data}),
        .write_free          (),
        .write_flush         (txf_flush),
        .read_clk            (read_clk),
        .read_rst_n          (read_rst_n),
        .read_valid          (read_valid),
        .read_ready          (read_ready),
        .read_data           (read_data),
        .read_flush          (read_flush)
    );

endmodule
