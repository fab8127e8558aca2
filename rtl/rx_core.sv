// Receive core

module rx_core #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                         core_clk_free,
  input  logic                         clk_rx,
  input  logic                         clk_buf,
  input  logic                         clk_out,
  input  logic                         core_rst_n,
  output logic                         cg_rx_enable,
  output logic                         cg_buf_enable,
  output logic                         cg_out_enable,

  // configuration
  input  logic [8:0]                   cfg_mtu,
  input  logic [11:0]                  cfg_timeout,
  input  logic [15:0]                  cfg_tick,

  // counters and status
  output logic [NUM_CLASSES-1:0]       inc_rx_pdus,
  output logic [NUM_CLASSES-1:0]       inc_rx_lost,
  output logic                         inc_rx_bad_segment,
  output logic                         inc_rx_timeout,
  output logic [6:0]                   sts_free_cells,
  output logic [9:0]                   sts_open_contexts,
  output logic                         core_ready,

  // receive FIFO read side
  input  logic                         rxf_valid,
  output logic                         rxf_ready,
  input  logic [63:0]                  rxf_data,
  input  logic                         rxf_sop,
  input  logic                         rxf_eop,
  input  logic [2:0]                   rxf_mod,
  input  logic                         rxf_err,
  input  logic                         rxf_flush,

  // DSP out
  output logic                         dsp_out_valid,
  input  logic                         dsp_out_ready,
  output logic [63:0]                  dsp_out_data,
  output logic                         dsp_out_sop,
  output logic                         dsp_out_eop,
  output logic [2:0]                   dsp_out_mod,
  output logic [15:0]                  dsp_out_stream,
  output logic [3:0]                   dsp_out_class
);

  // parser to context engine
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [8:0]  op_index;
  logic        op_start;
  logic        op_end;
  logic [15:0] op_source;
  logic [3:0]  op_class;
  logic [15:0] op_length;
  logic [8:0]  op_mtu;
  logic        op_tag;
  logic        seg_busy;
  logic [8:0]  seg_busy_index;

  // context engine to parser
  logic        start_load;
  logic [6:0]  start_cell;
  logic [3:0]  start_beat;
  logic [6:0]  start_next0;
  logic [6:0]  start_next1;
  logic [5:0]  start_beats;
  logic        result_tag;
  logic        result_accepted;
  logic [5:0]  result_beats;
  logic [2:0]  result_last_bytes;
  logic [6:0]  result_head;
  logic [6:0]  result_tail;
  logic [12:0] result_length;
  logic [5:0]  result_cells;
  logic [3:0]  result_class;
  logic [8:0]  result_stream;

  // scanner
  logic        scan_valid;
  logic [8:0]  scan_index;
  logic        scan_grant;
  logic [12:0] time_now;
  logic        scan_busy;

  // context engine to buffer manager
  logic [6:0]  prefetch_cell0;
  logic [6:0]  prefetch_cell1;
  logic [1:0]  prefetch_count;
  logic [1:0]  take_count;
  logic        link_valid;
  logic [6:0]  link_cell;
  logic [6:0]  link_next;
  logic        ctx_release_valid;
  logic [6:0]  ctx_release_head;
  logic [6:0]  ctx_release_tail;
  logic [5:0]  ctx_release_cells;

  // parser to buffer manager
  logic        write_valid;
  logic [6:0]  write_cell;
  logic [3:0]  write_beat;
  logic [63:0] write_data;
  logic        enqueue_valid;
  logic [3:0]  enqueue_class;
  logic [6:0]  enqueue_head;
  logic [12:0] enqueue_length;
  logic [8:0]  enqueue_stream;
  logic        parser_release_valid;
  logic [6:0]  parser_release_head;
  logic [6:0]  parser_release_tail;
  logic [5:0]  parser_release_cells;

  // dsp_out and buffer manager
  logic [NUM_CLASSES-1:0]      queue_ready;
  logic [NUM_CLASSES-1:0][6:0] queue_head;
  logic        pop_valid;
  logic [3:0]  pop_class;
  logic [6:0]  pop_cell;
  logic [6:0]  desc_lookup_cell;
  logic [12:0] desc_length;
  logic [8:0]  desc_stream;
  logic [6:0]  link_lookup_cell;
  logic [6:0]  link_lookup_next;
  logic [2:0]  read_enable;
  logic [8:0]  read_address;
  logic [191:0] read_data;
  logic        out_release_valid;
  logic [6:0]  out_release_head;
  logic [6:0]  out_release_tail;
  logic [5:0]  out_release_cells;
  logic        out_release_grant;

  // events and activity
  logic [1:0]  parser_bad;
  logic        parser_lost;
  logic [3:0]  parser_lost_class;
  logic        ctx_lost_old;
  logic [3:0]  ctx_lost_old_class;
  logic        ctx_lost_new;
  logic [3:0]  ctx_lost_new_class;
  logic        ctx_bad;
  logic        ctx_timeout;
  logic        pdu_done;
  logic [3:0]  pdu_class;
  logic        ctx_ready;
  logic        buf_ready;
  logic        parser_busy;
  logic        write_busy;
  logic        end_pending;
  logic        ctx_busy;
  logic        buf_busy;
  logic        out_busy;

  // counter merge
  logic [2:0]  bad_pending;
  logic [3:0]  bad_total;
  logic [NUM_CLASSES-1:0][2:0] lost_pending;
  logic [NUM_CLASSES-1:0][3:0] lost_total;

  // gate hold
  logic        rx_active;
  logic [2:0]  rx_hold;

  // Register ready, since the receive port synchronizes it into rx_clk
  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ctx_ready && buf_ready;
    end
  end

  rx_parser #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_rx_parser (
    .clk_rx            (clk_rx),
    .core_rst_n        (core_rst_n),
    .core_ready        (core_ready),
    .cfg_mtu           (cfg_mtu),
    .rxf_valid         (rxf_valid),
    .rxf_ready         (rxf_ready),
    .rxf_data          (rxf_data),
    .rxf_sop           (rxf_sop),
    .rxf_eop           (rxf_eop),
    .rxf_mod           (rxf_mod),
    .rxf_err           (rxf_err),
    .rxf_flush         (rxf_flush),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_index          (op_index),
    .op_start          (op_start),
    .op_end            (op_end),
    .op_source         (op_source),
    .op_class          (op_class),
    .op_length         (op_length),
    .op_mtu            (op_mtu),
    .op_tag            (op_tag),
    .seg_busy          (seg_busy),
    .seg_busy_index    (seg_busy_index),
    .start_load        (start_load),
    .start_cell        (start_cell),
    .start_beat        (start_beat),
    .start_next0       (start_next0),
    .start_next1       (start_next1),
    .start_beats       (start_beats),
    .result_tag        (result_tag),
    .result_accepted   (result_accepted),
    .result_beats      (result_beats),
    .result_last_bytes (result_last_bytes),
    .result_head       (result_head),
    .result_tail       (result_tail),
    .result_length     (result_length),
    .result_cells      (result_cells),
    .result_class      (result_class),
    .result_stream     (result_stream),
    .write_valid       (write_valid),
    .write_cell        (write_cell),
    .write_beat        (write_beat),
    .write_data        (write_data),
    .enqueue_valid     (enqueue_valid),
    .enqueue_class     (enqueue_class),
    .enqueue_head      (enqueue_head),
    .enqueue_length    (enqueue_length),
    .enqueue_stream    (enqueue_stream),
    .release_valid     (parser_release_valid),
    .release_head      (parser_release_head),
    .release_tail      (parser_release_tail),
    .release_cells     (parser_release_cells),
    .bad_count         (parser_bad),
    .lost_valid        (parser_lost),
    .lost_class        (parser_lost_class),
    .parser_busy       (parser_busy),
    .write_busy        (write_busy),
    .end_pending       (end_pending)
  );

  ctx_engine u_ctx_engine (
    .clk_rx            (clk_rx),
    .core_clk_free     (core_clk_free),
    .core_rst_n        (core_rst_n),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_index          (op_index),
    .op_start          (op_start),
    .op_end            (op_end),
    .op_source         (op_source),
    .op_class          (op_class),
    .op_length         (op_length),
    .op_mtu            (op_mtu),
    .op_tag            (op_tag),
    .seg_busy          (seg_busy),
    .seg_busy_index    (seg_busy_index),
    .scan_valid        (scan_valid),
    .scan_index        (scan_index),
    .scan_grant        (scan_grant),
    .time_now          (time_now),
    .cfg_timeout       (cfg_timeout),
    .prefetch_cell0    (prefetch_cell0),
    .prefetch_cell1    (prefetch_cell1),
    .prefetch_count    (prefetch_count),
    .start_load        (start_load),
    .start_cell        (start_cell),
    .start_beat        (start_beat),
    .start_next0       (start_next0),
    .start_next1       (start_next1),
    .start_beats       (start_beats),
    .result_tag        (result_tag),
    .result_accepted   (result_accepted),
    .result_beats      (result_beats),
    .result_last_bytes (result_last_bytes),
    .result_head       (result_head),
    .result_tail       (result_tail),
    .result_length     (result_length),
    .result_cells      (result_cells),
    .result_class      (result_class),
    .result_stream     (result_stream),
    .take_count        (take_count),
    .link_valid        (link_valid),
    .link_cell         (link_cell),
    .link_next         (link_next),
    .release_valid     (ctx_release_valid),
    .release_head      (ctx_release_head),
    .release_tail      (ctx_release_tail),
    .release_cells     (ctx_release_cells),
    .lost_old_valid    (ctx_lost_old),
    .lost_old_class    (ctx_lost_old_class),
    .lost_new_valid    (ctx_lost_new),
    .lost_new_class    (ctx_lost_new_class),
    .bad_segment       (ctx_bad),
    .timeout_event     (ctx_timeout),
    .sts_open_contexts (sts_open_contexts),
    .ctx_ready         (ctx_ready),
    .ctx_busy          (ctx_busy)
  );

  scanner u_scanner (
    .core_clk_free     (core_clk_free),
    .core_rst_n        (core_rst_n),
    .cfg_tick          (cfg_tick),
    .cfg_timeout       (cfg_timeout),
    .sts_open_contexts (sts_open_contexts),
    .scan_valid        (scan_valid),
    .scan_index        (scan_index),
    .scan_grant        (scan_grant),
    .time_now          (time_now),
    .scan_busy         (scan_busy)
  );

  buf_mgr #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_buf_mgr (
    .clk_buf              (clk_buf),
    .clk_out              (clk_out),
    .core_rst_n           (core_rst_n),
    .take_count           (take_count),
    .link_valid           (link_valid),
    .link_cell            (link_cell),
    .link_next            (link_next),
    .ctx_release_valid    (ctx_release_valid),
    .ctx_release_head     (ctx_release_head),
    .ctx_release_tail     (ctx_release_tail),
    .ctx_release_cells    (ctx_release_cells),
    .parser_release_valid (parser_release_valid),
    .parser_release_head  (parser_release_head),
    .parser_release_tail  (parser_release_tail),
    .parser_release_cells (parser_release_cells),
    .enqueue_valid        (enqueue_valid),
    .enqueue_class        (enqueue_class),
    .enqueue_head         (enqueue_head),
    .enqueue_length       (enqueue_length),
    .enqueue_stream       (enqueue_stream),
    .write_valid          (write_valid),
    .write_cell           (write_cell),
    .write_beat           (write_beat),
    .write_data           (write_data),
    .out_release_valid    (out_release_valid),
    .out_release_head     (out_release_head),
    .out_release_tail     (out_release_tail),
    .out_release_cells    (out_release_cells),
    .out_release_grant    (out_release_grant),
    .pop_valid            (pop_valid),
    .pop_class            (pop_class),
    .pop_cell             (pop_cell),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .link_lookup_cell     (link_lookup_cell),
    .link_lookup_next     (link_lookup_next),
    .desc_lookup_cell     (desc_lookup_cell),
    .desc_length          (desc_length),
    .desc_stream          (desc_stream),
    .prefetch_cell0       (prefetch_cell0),
    .prefetch_cell1       (prefetch_cell1),
    .prefetch_count       (prefetch_count),
    .queue_ready          (queue_ready),
    .queue_head           (queue_head),
    .sts_free_cells       (sts_free_cells),
    .buf_ready            (buf_ready),
    .buf_busy             (buf_busy)
  );

  dsp_out #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_dsp_out (
    .clk_out          (clk_out),
    .core_rst_n       (core_rst_n),
    .core_ready       (core_ready),
    .queue_ready      (queue_ready),
    .queue_head       (queue_head),
    .pop_valid        (pop_valid),
    .pop_class        (pop_class),
    .pop_cell         (pop_cell),
    .desc_lookup_cell (desc_lookup_cell),
    .desc_length      (desc_length),
    .desc_stream      (desc_stream),
    .link_lookup_cell (link_lookup_cell),
    .link_lookup_next (link_lookup_next),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .release_valid    (out_release_valid),
    .release_head     (out_release_head),
    .release_tail     (out_release_tail),
    .release_cells    (out_release_cells),
    .release_grant    (out_release_grant),
    .dsp_out_valid    (dsp_out_valid),
    .dsp_out_ready    (dsp_out_ready),
    .dsp_out_data     (dsp_out_data),
    .dsp_out_sop      (dsp_out_sop),
    .dsp_out_eop      (dsp_out_eop),
    .dsp_out_mod      (dsp_out_mod),
    .dsp_out_stream   (dsp_out_stream),
    .dsp_out_class    (dsp_out_class),
    .pdu_done         (pdu_done),
    .pdu_class        (pdu_class),
    .out_busy         (out_busy)
  );

  // clock gate enables for the next edge
  assign rx_active = rxf_valid || rxf_flush || parser_busy || ctx_busy || scan_busy;

  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_hold <= '0;
    end else if (rx_active) begin
      rx_hold <= 3'd4;
    end else if (rx_hold != 3'd0) begin
      rx_hold <= rx_hold - 3'd1;
    end
  end

  assign cg_rx_enable = rx_active || (rx_hold != 3'd0);
  assign cg_buf_enable = buf_busy || write_busy || end_pending;
  assign cg_out_enable = (queue_ready != '0) || out_busy || end_pending;

  // merge counter events, holding a second event of one counter over to a later cycle
  always_comb begin
    bad_total = {1'b0, bad_pending} + {2'd0, parser_bad} + {3'd0, ctx_bad};
    for (int c = 0; c < NUM_CLASSES; c++) begin
      lost_total[c] = {1'b0, lost_pending[c]} +
                      {3'd0, ctx_lost_old && (ctx_lost_old_class == 4'(c))} +
                      {3'd0, ctx_lost_new && (ctx_lost_new_class == 4'(c))} +
                      {3'd0, parser_lost && (parser_lost_class == 4'(c))};
    end
  end

  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bad_pending <= '0;
      lost_pending <= '0;
      inc_rx_bad_segment <= 1'b0;
      inc_rx_lost <= '0;
      inc_rx_timeout <= 1'b0;
      inc_rx_pdus <= '0;
    end else begin
      inc_rx_bad_segment <= bad_total != 4'd0;
      if (bad_total == 4'd0) begin
        bad_pending <= '0;
      end else if (bad_total > 4'd7) begin
        bad_pending <= 3'd7;
      end else begin
        bad_pending <= 3'(bad_total - 4'd1);
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        inc_rx_lost[c] <= lost_total[c] != 4'd0;
        if (lost_total[c] == 4'd0) begin
          lost_pending[c] <= '0;
        end else if (lost_total[c] > 4'd7) begin
          lost_pending[c] <= 3'd7;
        end else begin
          lost_pending[c] <= 3'(lost_total[c] - 4'd1);
        end
        inc_rx_pdus[c] <= pdu_done && (pdu_class == 4'(c));
      end
      inc_rx_timeout <= ctx_timeout;
    end
  end

endmodule
