// Receive clock-crossing FIFO

module rx_fifo (
    input  logic        scan_mode,

    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_rst_aligned_n,
    input  logic        memory_clk,
    output logic        memory_write,
    input  logic        write_valid,
    input  logic [69:0] write_data,
    output logic [3:0]  write_free,
    output logic        write_flush,

    input  logic        read_clk,
    input  logic        read_rst_n,
    output logic        rxf_valid,
    input  logic        rxf_ready,
    output logic [63:0] rxf_data,
    output logic        rxf_sop,
    output logic        rxf_eop,
    output logic [2:0]  rxf_mod,
    output logic        rxf_err,
    output logic        rxf_flush
);

    logic [69:0] read_word;

    // The port takes a beat only when write_free allows, so write_ready is not used here
    cdc_fifo #(
        .WIDTH (70)
    ) u_fifo (
        .scan_mode           (scan_mode),
        .write_clk           (write_clk),
        .write_rst_n         (write_rst_n),
        .write_rst_aligned_n (write_rst_aligned_n),
        .memory_clk          (memory_clk),
        .memory_write        (memory_write),
        .write_valid         (write_valid),
        .write_ready         (),
        .write_data          (write_data),
        .write_free          (write_free),
        .write_flush         (write_flush),
        .read_clk            (read_clk),
        .read_rst_n          (read_rst_n),
        .read_valid          (rxf_valid),
        .read_ready          (rxf_ready),
        .read_data           (read_word),
        .read_flush          (rxf_flush)
    );

    // Split the entry into its fields
    assign rxf_data = read_word[63:0];
    assign rxf_sop = read_word[64];
    assign rxf_eop = read_word[65];
    assign rxf_mod = read_word[68:66];
    assign rxf_err = read_word[69];

endmodule
