// Context engine

module ctx_engine (
  input  logic        clk_rx,
  input  logic        core_clk_free,
  input  logic        core_rst_n,

  // parser operations
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [8:0]  op_index,
  input  logic        op_start,
  input  logic        op_end,
  input  logic [15:0] op_source,
  input  logic [3:0]  op_class,
  input  logic [15:0] op_length,
  input  logic [8:0]  op_mtu,
  input  logic        op_tag,
  input  logic        seg_busy,
  input  logic [8:0]  seg_busy_index,

  // scanner operations
  input  logic        scan_valid,
  input  logic [8:0]  scan_index,
  output logic        scan_grant,
  input  logic [12:0] time_now,
  input  logic [11:0] cfg_timeout,

  // cell prefetch
  input  logic [6:0]  prefetch_cell0,
  input  logic [6:0]  prefetch_cell1,
  input  logic [1:0]  prefetch_count,

  // write pointer start, valid in the second cycle of a header operation
  output logic        start_load,
  output logic [6:0]  start_cell,
  output logic [3:0]  start_beat,
  output logic [6:0]  start_next0,
  output logic [6:0]  start_next1,
  output logic [5:0]  start_beats,

  // result of the latest header operation
  output logic        result_tag,
  output logic        result_accepted,
  output logic [5:0]  result_beats,
  output logic [2:0]  result_last_bytes,
  output logic [6:0]  result_head,
  output logic [6:0]  result_tail,
  output logic [12:0] result_length,
  output logic [5:0]  result_cells,
  output logic [3:0]  result_class,
  output logic [8:0]  result_stream,

  // buffer requests
  output logic [1:0]  take_count,
  output logic        link_valid,
  output logic [6:0]  link_cell,
  output logic [6:0]  link_next,
  output logic        release_valid,
  output logic [6:0]  release_head,
  output logic [6:0]  release_tail,
  output logic [5:0]  release_cells,

  // counter events
  output logic        lost_old_valid,
  output logic [3:0]  lost_old_class,
  output logic        lost_new_valid,
  output logic [3:0]  lost_new_class,
  output logic        bad_segment,
  output logic        timeout_event,

  output logic [9:0]  sts_open_contexts,
  output logic        ctx_ready,
  output logic        ctx_busy
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_END = 2'd1;
  localparam logic [1:0] KIND_RESTORE = 2'd2;
  localparam logic [1:0] KIND_SCAN = 2'd3;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_DISCARD = 2'd2;

  // issue
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [8:0]  issue_index;

  // stage 1, read in flight
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [8:0]  s1_index;
  logic        s1_start;
  logic        s1_end;
  logic [15:0] s1_source;
  logic [3:0]  s1_class;
  logic [15:0] s1_length;
  logic [8:0]  s1_mtu;
  logic        s1_tag;

  // stage 2, compare and write back
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [8:0]  s2_index;
  logic        s2_start;
  logic        s2_end;
  logic [15:0] s2_source;
  logic [3:0]  s2_class;
  logic [15:0] s2_length;
  logic [8:0]  s2_mtu;
  logic        s2_tag;
  logic        s2_forward1;
  logic        s2_forward2;
  logic        s2_restore_behind;
  logic        s2_length_over;
  logic        s2_start_fail;
  logic [2:0]  s2_start_needed;
  logic [5:0]  s2_start_beats;
  logic [63:0] s2_read;

  // write-back records held for forwarding
  logic        wb1_valid;
  logic [8:0]  wb1_index;
  logic [63:0] wb1_record;
  logic [63:0] wb2_record;

  // sweep
  logic [8:0]  sweep_index;

  // macro ports
  logic        ctx_write_enable;
  logic [8:0]  ctx_write_address;
  logic [63:0] ctx_write_data;
  logic [63:0] ctx_read_data;

  // stage 1 precompute
  logic [8:0]  start_payload;
  logic        start_fail_next;
  logic [2:0]  start_needed_next;
  logic [5:0]  start_beats_next;

  // current record after forwarding
  logic [63:0] current;
  logic [1:0]  cur_state;
  logic [15:0] cur_source;
  logic [3:0]  cur_class;
  logic [15:0] cur_count;
  logic [6:0]  cur_head;
  logic [6:0]  cur_tail;
  logic [12:0] cur_time;
  logic        cur_open;
  logic        cur_discard;
  logic        cur_counted;
  logic [5:0]  cur_cells;

  // header checks on a continuing PDU
  logic [16:0] cont_sum;
  logic        cont_fail_middle;
  logic        cont_fail_end;
  logic        offset_zero;
  logic [8:0]  middle_span;
  logic [1:0]  end_span_high;
  logic [1:0]  span_high;
  logic        span_low;
  logic [2:0]  cont_needed;
  logic [8:0]  cont_payload;
  logic [5:0]  cont_beats;
  logic [15:0] cont_count;

  // header outcome
  logic        header_op;
  logic        restart;
  logic        drop_idle;
  logic        drop_discard;
  logic        drop_mismatch;
  logic        proceed;
  logic [2:0]  needed;
  logic        fail_length;
  logic        fail_cells;
  logic        header_fail;
  logic        header_accept;
  logic [15:0] new_count;
  logic [6:0]  new_head;
  logic [6:0]  new_tail;
  logic [5:0]  accept_beats;
  logic [2:0]  accept_last_bytes;

  // scanner outcome
  logic [12:0] age;
  logic        aged;
  logic        scan_skip;

  // segment record for the end and restore operations
  logic        seg_accepted;
  logic [63:0] seg_old_record;
  logic [6:0]  seg_new_first;
  logic [6:0]  seg_new_last;
  logic [1:0]  seg_new_count;

  // stage 2 results
  logic [63:0] new_record;
  logic        out_release;
  logic [6:0]  out_release_head;
  logic [6:0]  out_release_tail;
  logic [5:0]  out_release_cells;
  logic        out_lost_old;
  logic [3:0]  out_lost_old_class;
  logic        out_lost_new;
  logic        out_bad;
  logic        out_timeout;
  logic        new_counted;
  logic        stamp;
  logic [12:0] stamp_time;

  // open-context count deltas
  logic        open_increment;
  logic        open_decrement;
  logic [9:0]  open_count;

  // select the operation for this edge
  always_comb begin
    issue_valid = 1'b0;
    issue_kind = op_kind;
    issue_index = op_index;
    scan_grant = 1'b0;
    if (ctx_ready) begin
      if (op_valid) begin
        issue_valid = 1'b1;
      end else if (scan_valid) begin
        issue_valid = 1'b1;
        issue_kind = KIND_SCAN;
        issue_index = scan_index;
        scan_grant = 1'b1;
      end
    end
  end

  // context memory, lo and hi halves
  always_comb begin
    ctx_write_enable = s2_valid;
    ctx_write_address = s2_index;
    ctx_write_data = new_record;
    if (!ctx_ready) begin
      ctx_write_enable = 1'b1;
      ctx_write_address = sweep_index;
      ctx_write_data = '0;
    end
  end

  sram_512x32 ctx_lo (
    .clk_write     (clk_rx),
    .write_enable  (ctx_write_enable),
    .write_address (ctx_write_address),
    .write_data    (ctx_write_data[31:0]),
    .clk_read      (clk_rx),
    .read_enable   (issue_valid),
    .read_address  (issue_index),
    .read_data     (ctx_read_data[31:0])
  );

  sram_512x32 ctx_hi (
    .clk_write     (clk_rx),
    .write_enable  (ctx_write_enable),
    .write_address (ctx_write_address),
    .write_data    (ctx_write_data[63:32]),
    .clk_read      (clk_rx),
    .read_enable   (issue_valid),
    .read_address  (issue_index),
    .read_data     (ctx_read_data[63:32])
  );

  // sweep every context to idle after reset
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_index <= '0;
      ctx_ready <= 1'b0;
    end else if (!ctx_ready) begin
      sweep_index <= sweep_index + 9'd1;
      if (sweep_index == 9'd511) begin
        ctx_ready <= 1'b1;
      end
    end
  end

  // stage 1 registers
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    s1_kind <= issue_kind;
    s1_index <= issue_index;
    s1_start <= op_start;
    s1_end <= op_end;
    s1_source <= op_source;
    s1_class <= op_class;
    s1_length <= op_length;
    s1_mtu <= op_mtu;
    s1_tag <= op_tag;
  end

  // precompute the start-of-PDU checks while the read is in flight
  always_comb begin
    start_payload = s1_end ? s1_length[8:0] : s1_mtu;
    start_fail_next = s1_end && ((s1_length == 16'd0) || (s1_length > {7'd0, s1_mtu}));
    start_needed_next = {1'b0, start_payload[8:7]} + {2'd0, |start_payload[6:0]};
    start_beats_next = start_payload[8:3] + {5'd0, |start_payload[2:0]};
  end

  // stage 2 registers
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    s2_kind <= s1_kind;
    s2_index <= s1_index;
    s2_start <= s1_start;
    s2_end <= s1_end;
    s2_source <= s1_source;
    s2_class <= s1_class;
    s2_length <= s1_length;
    s2_mtu <= s1_mtu;
    s2_tag <= s1_tag;
    s2_forward1 <= s2_valid && (s2_index == s1_index);
    s2_forward2 <= wb1_valid && (wb1_index == s1_index);
    s2_restore_behind <= issue_valid && (issue_kind == KIND_RESTORE) && (issue_index == s1_index);
    s2_length_over <= s1_length > 16'd4096;
    s2_start_fail <= start_fail_next;
    s2_start_needed <= start_needed_next;
    s2_start_beats <= start_beats_next;
    s2_read <= ctx_read_data;
  end

  // take the newest record: written last edge, written this edge, or read
  always_comb begin
    if (s2_forward1) begin
      current = wb1_record;
    end else if (s2_forward2) begin
      current = wb2_record;
    end else begin
      current = s2_read;
    end
    cur_state = current[63:62];
    cur_source = current[61:46];
    cur_class = current[45:42];
    cur_count = {1'b0, current[40:26]};
    cur_head = current[25:19];
    cur_tail = current[18:12];
    cur_time = {current[41], current[11:0]};
    cur_open = cur_state == STATE_OPEN;
    cur_discard = cur_state == STATE_DISCARD;
    cur_counted = cur_open || cur_discard;
    cur_cells = cur_count[12:7] + {5'd0, |cur_count[6:0]};
  end

  // check a segment that continues an open PDU
  always_comb begin
    cont_sum = {1'b0, cur_count} + {8'd0, s2_mtu};
    cont_fail_middle = cont_sum > 17'd4096;
    cont_fail_end = (s2_length <= cur_count) || ({1'b0, s2_length} > cont_sum) || s2_length_over;
    offset_zero = cur_count[6:0] == 7'd0;
    middle_span = {2'd0, cur_count[6:0]} + s2_mtu;
    end_span_high = s2_length[8:7] - cur_count[8:7];
    span_high = s2_end ? end_span_high : middle_span[8:7];
    span_low = s2_end ? |s2_length[6:0] : |middle_span[6:0];
    cont_needed = {1'b0, span_high} + {2'd0, span_low} - {2'd0, !offset_zero};
    cont_payload = s2_end ? (s2_length[8:0] - cur_count[8:0]) : s2_mtu;
    cont_beats = cont_payload[8:3] + {5'd0, |cont_payload[2:0]};
    cont_count = s2_end ? s2_length : cont_sum[15:0];
  end

  // decide a header operation
  always_comb begin
    header_op = s2_kind == KIND_HEADER;
    restart = s2_start && cur_open;
    drop_idle = !s2_start && !cur_open && !cur_discard;
    drop_discard = !s2_start && cur_discard;
    drop_mismatch = !s2_start && cur_open && ((s2_source != cur_source) || (s2_class != cur_class));
    proceed = s2_start || (cur_open && !drop_mismatch);
    needed = s2_start ? s2_start_needed : cont_needed;
    fail_length = s2_start ? s2_start_fail : (s2_end ? cont_fail_end : cont_fail_middle);
    fail_cells = needed > {1'b0, prefetch_count};
    header_fail = proceed && (fail_length || fail_cells);
    header_accept = proceed && !fail_length && !fail_cells;
    new_count = s2_start ? (s2_end ? s2_length : {7'd0, s2_mtu}) : cont_count;
    new_head = s2_start ? prefetch_cell0 : cur_head;
    if (needed == 3'd0) begin
      new_tail = cur_tail;
    end else if (needed == 3'd1) begin
      new_tail = prefetch_cell0;
    end else begin
      new_tail = prefetch_cell1;
    end
    accept_beats = s2_start ? s2_start_beats : cont_beats;
    accept_last_bytes = s2_end ? s2_length[2:0] : 3'd0;
  end

  // check the idle time of a scanned context
  // The scanner also skips a context whose restore follows it in the loop, since the restore writes back the
  // record from before the segment whatever the scan would write.
  always_comb begin
    age = time_now - cur_time;
    aged = (cfg_timeout != 12'd0) && (age > {1'b0, cfg_timeout});
    scan_skip = (seg_busy && (seg_busy_index == s2_index)) || s2_restore_behind;
  end

  // build the write-back record and the side effects
  always_comb begin
    new_record = current;
    out_release = 1'b0;
    out_release_head = cur_head;
    out_release_tail = cur_tail;
    out_release_cells = cur_cells;
    out_lost_old = 1'b0;
    out_lost_old_class = cur_class;
    out_lost_new = 1'b0;
    out_bad = 1'b0;
    out_timeout = 1'b0;
    stamp = 1'b0;
    stamp_time = time_now;
    case (s2_kind)
      KIND_HEADER: begin
        if (drop_idle || drop_mismatch) begin
          out_bad = 1'b1;
        end else if (drop_discard) begin
          new_record[63:62] = s2_end ? STATE_IDLE : STATE_DISCARD;
          stamp = 1'b1;
        end else begin
          out_lost_old = restart;
          out_release = restart || (header_fail && !s2_start);
          out_lost_new = header_fail;
          new_record[61:46] = s2_source;
          new_record[45:42] = s2_class;
          stamp = 1'b1;
          if (header_accept) begin
            new_record[63:62] = s2_end ? STATE_IDLE : STATE_OPEN;
            new_record[40:26] = new_count[14:0];
            new_record[25:19] = new_head;
            new_record[18:12] = new_tail;
          end else begin
            new_record[63:62] = s2_end ? STATE_IDLE : STATE_DISCARD;
            new_record[40:26] = '0;
          end
        end
      end
      KIND_END: begin
        if (seg_accepted && cur_open) begin
          new_record[63:62] = STATE_DISCARD;
          new_record[40:26] = '0;
          stamp = 1'b1;
          out_release = 1'b1;
          out_lost_old = 1'b1;
        end
      end
      KIND_RESTORE: begin
        if (seg_accepted) begin
          new_record = seg_old_record;
          out_release = seg_new_count != 2'd0;
          out_release_head = seg_new_first;
          out_release_tail = seg_new_last;
          out_release_cells = {4'd0, seg_new_count};
        end
      end
      default: begin
        if (aged && !scan_skip && cur_counted) begin
          new_record[63:62] = STATE_IDLE;
          new_record[40:26] = '0;
          out_release = cur_open;
          out_lost_old = cur_open;
          out_timeout = cur_open;
        end else if (cur_counted && age[12]) begin
          // Hold the age at 4096 ticks, above any TIMEOUT, so that it never wraps to a fresh value
          stamp = 1'b1;
          stamp_time = {!time_now[12], time_now[11:0]};
        end
      end
    endcase
    if (stamp) begin
      new_record[41] = stamp_time[12];
      new_record[11:0] = stamp_time[11:0];
    end
    if (out_release_cells == 6'd0) begin
      out_release = 1'b0;
    end
    new_counted = (new_record[63:62] == STATE_OPEN) || (new_record[63:62] == STATE_DISCARD);
  end

  // write pointer start for the parser
  always_comb begin
    start_load = s2_valid && header_op;
    if (s2_start || offset_zero) begin
      start_cell = prefetch_cell0;
      start_next0 = prefetch_cell1;
    end else begin
      start_cell = cur_tail;
      start_next0 = prefetch_cell0;
    end
    start_beat = s2_start ? 4'd0 : cur_count[6:3];
    start_next1 = prefetch_cell1;
    start_beats = header_accept ? accept_beats : 6'd0;
  end

  // hold the records for forwarding
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wb1_valid <= 1'b0;
    end else begin
      wb1_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    wb1_index <= s2_index;
    wb1_record <= new_record;
    wb2_record <= wb1_record;
  end

  // keep the latest header result
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_tag <= 1'b1;
      seg_accepted <= 1'b0;
    end else if (s2_valid && header_op) begin
      result_tag <= s2_tag;
      seg_accepted <= header_accept;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (s2_valid && header_op) begin
      result_beats <= accept_beats;
      result_last_bytes <= accept_last_bytes;
      result_head <= new_head;
      result_tail <= new_tail;
      result_length <= new_count[12:0];
      result_cells <= new_count[12:7] + {5'd0, |new_count[6:0]};
      result_class <= s2_class;
      result_stream <= s2_index;
      seg_old_record <= restart ? {STATE_IDLE, current[61:0]} : current;
      seg_new_first <= prefetch_cell0;
      seg_new_last <= new_tail;
      seg_new_count <= needed[1:0];
    end
  end

  assign result_accepted = seg_accepted;

  // stage 3, requests and events for one cycle
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      take_count <= '0;
      link_valid <= 1'b0;
      release_valid <= 1'b0;
      lost_old_valid <= 1'b0;
      lost_new_valid <= 1'b0;
      bad_segment <= 1'b0;
      timeout_event <= 1'b0;
      open_increment <= 1'b0;
      open_decrement <= 1'b0;
    end else begin
      take_count <= s2_valid && header_op && header_accept ? needed[1:0] : 2'd0;
      link_valid <= s2_valid && header_op && header_accept && !s2_start && (needed != 3'd0);
      release_valid <= s2_valid && out_release;
      lost_old_valid <= s2_valid && out_lost_old;
      lost_new_valid <= s2_valid && header_op && out_lost_new;
      bad_segment <= s2_valid && header_op && out_bad;
      timeout_event <= s2_valid && out_timeout;
      open_increment <= s2_valid && !cur_counted && new_counted;
      open_decrement <= s2_valid && cur_counted && !new_counted;
    end
  end

  always_ff @(posedge clk_rx) begin
    link_cell <= cur_tail;
    link_next <= prefetch_cell0;
    release_head <= out_release_head;
    release_tail <= out_release_tail;
    release_cells <= out_release_cells;
    lost_old_class <= out_lost_old_class;
    lost_new_class <= s2_class;
  end

  // count open contexts on the free-running clock
  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_count <= '0;
    end else if (open_increment && !open_decrement) begin
      open_count <= open_count + 10'd1;
    end else if (open_decrement && !open_increment) begin
      open_count <= open_count - 10'd1;
    end
  end

  assign sts_open_contexts = open_count;

  assign ctx_busy = !ctx_ready || s1_valid || s2_valid || (take_count != 2'd0) || link_valid || release_valid ||
                    lost_old_valid || lost_new_valid || bad_segment || timeout_event || open_increment ||
                    open_decrement;

endmodule
