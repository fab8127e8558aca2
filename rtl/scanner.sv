// Context timeout scanner

module scanner (
  input  logic        core_clk_free,
  input  logic        core_rst_n,
  input  logic [15:0] cfg_tick,
  input  logic [11:0] cfg_timeout,
  input  logic [9:0]  sts_open_contexts,

  output logic        scan_valid,
  output logic [8:0]  scan_index,
  input  logic        scan_grant,
  output logic [12:0] time_now,
  output logic        scan_busy
);

  logic [15:0] tick_count;
  logic        tick;
  logic        pass_request;
  logic        pass_active;
  logic        pass_due;

  // time base
  assign tick = tick_count >= cfg_tick;

  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tick_count <= '0;
      time_now <= '0;
    end else if (tick) begin
      tick_count <= '0;
      time_now <= time_now + 13'd1;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // one pass over all contexts per tick while any is open, and with TIMEOUT at 0 one in every 1,024 ticks, which
  // holds each open context's age at 4096 before it can wrap
  assign pass_due = (cfg_timeout != 12'd0) || (time_now[9:0] == 10'd0);

  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_request <= 1'b0;
      pass_active <= 1'b0;
      scan_index <= '0;
    end else begin
      if (tick && (sts_open_contexts != 10'd0) && pass_due) begin
        pass_request <= 1'b1;
      end else if (!pass_active) begin
        pass_request <= 1'b0;
      end
      if (!pass_active) begin
        if (pass_request) begin
          pass_active <= 1'b1;
          scan_index <= '0;
        end
      end else if (scan_grant) begin
        scan_index <= scan_index + 9'd1;
        if (scan_index == 9'd511) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  assign scan_valid = pass_active;
  assign scan_busy = pass_active || pass_request;

endmodule
