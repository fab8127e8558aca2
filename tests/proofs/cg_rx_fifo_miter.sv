// Receive FIFO clock gate miter

// Both copies of rx_port and rx_fifo run from their own model of the cg_rx_fifo root gate. The original gate
// opens during the receive reset as the top level builds it, and the other does not. Both resets, both clocks
// and every input are free, and scan_mode is 0 as in the functional mode. With WRITE_TERM cleared, the other
// gate also loses its memory_write term, which must lose beats.
module miter #(
  parameter bit WRITE_TERM = 1'b1
) (
  input  logic        rx_clk_free,
  input  logic        rx_rst_n,
  input  logic        core_clk_free,
  input  logic        core_rst_n,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic [2:0]  rx_mod,
  input  logic        rx_err,
  input  logic        core_ready,
  input  logic        rxf_ready,
  output logic        differ
);

  localparam int WIDTH = 74;

  logic [WIDTH-1:0] original;
  logic [WIDTH-1:0] mutant;
  logic             original_beat_load;
  logic             mutant_beat_load;
  logic             original_memory_write;
  logic             mutant_memory_write;
  logic             original_write_valid;
  logic             mutant_write_valid;
  logic [69:0]      original_write_data;
  logic [69:0]      mutant_write_data;
  logic [3:0]       original_write_free;
  logic [3:0]       mutant_write_free;
  logic             original_write_flush;
  logic             mutant_write_flush;
  logic             original_enable;
  logic             mutant_enable;
  logic             original_latched;
  logic             mutant_latched;
  logic             original_clk;
  logic             mutant_clk;

  // Model the root clock gates
  assign original_enable = original_beat_load | original_memory_write | ~rx_rst_n;
  assign mutant_enable = mutant_beat_load | (mutant_memory_write & WRITE_TERM);

  always_latch begin
    if (!rx_clk_free) begin
      original_latched = original_enable;
      mutant_latched = mutant_enable;
    end
  end

  assign original_clk = rx_clk_free & original_latched;
  assign mutant_clk = rx_clk_free & mutant_latched;

  rx_port u_original_port (
    .clk         (rx_clk_free),
    .rst_n       (rx_rst_n),
    .beat_clk    (original_clk),
    .beat_load   (original_beat_load),
    .scan_mode   (1'b0),
    .rx_valid    (rx_valid),
    .rx_ready    (original[0]),
    .rx_data     (rx_data),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_mod      (rx_mod),
    .rx_err      (rx_err),
    .core_ready  (core_ready),
    .write_valid (original_write_valid),
    .write_data  (original_write_data),
    .write_free  (original_write_free),
    .write_flush (original_write_flush)
  );

  rx_fifo u_original_fifo (
    .scan_mode    (1'b0),
    .write_clk    (rx_clk_free),
    .write_rst_n  (rx_rst_n),
    .memory_clk   (original_clk),
    .memory_write (original_memory_write),
    .write_valid  (original_write_valid),
    .write_data   (original_write_data),
    .write_free   (original_write_free),
    .write_flush  (original_write_flush),
    .read_clk     (core_clk_free),
    .read_rst_n   (core_rst_n),
    .rxf_valid    (original[1]),
    .rxf_ready    (rxf_ready),
    .rxf_data     (original[65:2]),
    .rxf_sop      (original[66]),
    .rxf_eop      (original[67]),
    .rxf_mod      (original[70:68]),
    .rxf_err      (original[71]),
    .rxf_flush    (original[72])
  );

  rx_port u_mutant_port (
    .clk         (rx_clk_free),
    .rst_n       (rx_rst_n),
    .beat_clk    (mutant_clk),
    .beat_load   (mutant_beat_load),
    .scan_mode   (1'b0),
    .rx_valid    (rx_valid),
    .rx_ready    (mutant[0]),
    .rx_data     (rx_data),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_mod      (rx_mod),
    .rx_err      (rx_err),
    .core_ready  (core_ready),
    .write_valid (mutant_write_valid),
    .write_data  (mutant_write_data),
    .write_free  (mutant_write_free),
    .write_flush (mutant_write_flush)
  );

  rx_fifo u_mutant_fifo (
    .scan_mode    (1'b0),
    .write_clk    (rx_clk_free),
    .write_rst_n  (rx_rst_n),
    .memory_clk   (mutant_clk),
    .memory_write (mutant_memory_write),
    .write_valid  (mutant_write_valid),
    .write_data   (mutant_write_data),
    .write_free   (mutant_write_free),
    .write_flush  (mutant_write_flush),
    .read_clk     (core_clk_free),
    .read_rst_n   (core_rst_n),
    .rxf_valid    (mutant[1]),
    .rxf_ready    (rxf_ready),
    .rxf_data     (mutant[65:2]),
    .rxf_sop      (mutant[66]),
    .rxf_eop      (mutant[67]),
    .rxf_mod      (mutant[70:68]),
    .rxf_err      (mutant[71]),
    .rxf_flush    (mutant[72])
  );

  assign original[73] = original_memory_write;
  assign mutant[73] = mutant_memory_write;

  // Compare every output in every cycle, the entry shown included
  assign differ = original != mutant;

endmodule
