// Context scanner miter

// Both copies see the same reset, configuration, open-context count and grant, and every output is compared in
// every cycle.
module miter (
  input  logic        core_clk_free,
  input  logic        core_rst_n,
  input  logic [15:0] cfg_tick,
  input  logic [11:0] cfg_timeout,
  input  logic [9:0]  sts_open_contexts,
  input  logic        scan_grant,
  output logic        differ
);

  localparam int WIDTH = 24;

  logic [WIDTH-1:0] original;
  logic [WIDTH-1:0] mutant;

  scanner u_original (
    .core_clk_free     (core_clk_free),
    .core_rst_n        (core_rst_n),
    .cfg_tick          (cfg_tick),
    .cfg_timeout       (cfg_timeout),
    .sts_open_contexts (sts_open_contexts),
    .scan_valid        (original[0]),
    .scan_index        (original[9:1]),
    .scan_grant        (scan_grant),
    .time_now          (original[22:10]),
    .scan_busy         (original[23])
  );

  scanner_mutant u_mutant (
    .core_clk_free     (core_clk_free),
    .core_rst_n        (core_rst_n),
    .cfg_tick          (cfg_tick),
    .cfg_timeout       (cfg_timeout),
    .sts_open_contexts (sts_open_contexts),
    .scan_valid        (mutant[0]),
    .scan_index        (mutant[9:1]),
    .scan_grant        (scan_grant),
    .time_now          (mutant[22:10]),
    .scan_busy         (mutant[23])
  );

  assign differ = original != mutant;

endmodule
