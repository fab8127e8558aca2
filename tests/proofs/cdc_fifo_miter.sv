// Clock-crossing FIFO miter

// The storage clock passes a model of the root gate as the top level builds it, and scan_mode is 0 as in
// the functional mode. Each side's reset is free, so one side may reset alone. The entries are two bits
// wide, since the pointers and the flush handshake do not depend on the width.
module miter #(
  parameter int DEPTH = 8,
  parameter int START_ENTRIES = 1
) (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       beat_load,
  input  logic       write_valid,
  input  logic [1:0] write_data,
  input  logic       read_clk,
  input  logic       read_rst_n,
  input  logic       read_ready,
  output logic       differ
);

  logic       original_enable;
  logic       original_latched;
  logic       original_memory_clk;
  logic       original_memory_write;
  logic [9:0] original;
  logic       mutant_enable;
  logic       mutant_latched;
  logic       mutant_memory_clk;
  logic       mutant_memory_write;
  logic [9:0] mutant;

  // Model the root clock gates
  assign original_enable = beat_load | original_memory_write | ~write_rst_n;
  assign mutant_enable = beat_load | mutant_memory_write | ~write_rst_n;

  always_latch begin
    if (!write_clk) begin
      original_latched = original_enable;
      mutant_latched = mutant_enable;
    end
  end

  assign original_memory_clk = write_clk & original_latched;
  assign mutant_memory_clk = write_clk & mutant_latched;

  cdc_fifo #(
    .WIDTH         (2),
    .DEPTH         (DEPTH),
    .FIRST_BIT     (0),
    .LAST_BIT      (1),
    .START_ENTRIES (START_ENTRIES)
  ) u_original (
    .scan_mode    (1'b0),
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .memory_clk   (original_memory_clk),
    .memory_write (original_memory_write),
    .write_valid  (write_valid),
    .write_ready  (original[0]),
    .write_data   (write_data),
    .write_free   (original[4:1]),
    .write_flush  (original[5]),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_valid   (original[6]),
    .read_ready   (read_ready),
    .read_data    (original[8:7]),
    .read_flush   (original[9])
  );

  cdc_fifo_mutant #(
    .WIDTH         (2),
    .DEPTH         (DEPTH),
    .FIRST_BIT     (0),
    .LAST_BIT      (1),
    .START_ENTRIES (START_ENTRIES)
  ) u_mutant (
    .scan_mode    (1'b0),
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .memory_clk   (mutant_memory_clk),
    .memory_write (mutant_memory_write),
    .write_valid  (write_valid),
    .write_ready  (mutant[0]),
    .write_data   (write_data),
    .write_free   (mutant[4:1]),
    .write_flush  (mutant[5]),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_valid   (mutant[6]),
    .read_ready   (read_ready),
    .read_data    (mutant[8:7]),
    .read_flush   (mutant[9])
  );

  // Compare the entry only while it is offered
  assign differ = (original[6:0] != mutant[6:0]) || (original[9] != mutant[9]) ||
                  (original[6] && (original[8:7] != mutant[8:7]));

endmodule
