// Receive segment parser

module rx_parser #(
  parameter int NUM_CLASSES = 4
) (
  input  logic        clk_rx,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic [8:0]  cfg_mtu,

  // receive FIFO read side
  input  logic        rxf_valid,
  output logic        rxf_ready,
  input  logic [63:0] rxf_data,
  input  logic        rxf_sop,
  input  logic        rxf_eop,
  input  logic [2:0]  rxf_mod,
  input  logic        rxf_err,
  input  logic        rxf_flush,

  // context operations
  output logic        op_valid,
  output logic [1:0]  op_kind,
  output logic [8:0]  op_index,
  output logic        op_start,
  output logic        op_end,
  output logic [15:0] op_source,
  output logic [3:0]  op_class,
  output logic [15:0] op_length,
  output logic [8:0]  op_mtu,
  output logic        op_tag,
  output logic        seg_busy,
  output logic [8:0]  seg_busy_index,

  // write pointer start from the context loop
  input  logic        start_load,
  input  logic [6:0]  start_cell,
  input  logic [3:0]  start_beat,
  input  logic [6:0]  start_next0,
  input  logic [6:0]  start_next1,
  input  logic [5:0]  start_beats,

  // result of the latest header operation
  input  logic        result_tag,
  input  logic        result_accepted,
  input  logic [5:0]  result_beats,
  input  logic [2:0]  result_last_bytes,
  input  logic [6:0]  result_head,
  input  logic [6:0]  result_tail,
  input  logic [12:0] result_length,
  input  logic [5:0]  result_cells,
  input  logic [3:0]  result_class,
  input  logic [8:0]  result_stream,

  // cell writes
  output logic        write_valid,
  output logic [6:0]  write_cell,
  output logic [3:0]  write_beat,
  output logic [63:0] write_data,

  // end of a PDU
  output logic        enqueue_valid,
  output logic [3:0]  enqueue_class,
  output logic [6:0]  enqueue_head,
  output logic [12:0] enqueue_length,
  output logic [8:0]  enqueue_stream,
  output logic        release_valid,
  output logic [6:0]  release_head,
  output logic [6:0]  release_tail,
  output logic [5:0]  release_cells,

  // counter events and activity
  output logic [1:0]  bad_count,
  output logic        lost_valid,
  output logic [3:0]  lost_class,
  output logic        parser_busy,
  output logic        write_busy,
  output logic        end_pending
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_END = 2'd1;
  localparam logic [1:0] KIND_RESTORE = 2'd2;

  localparam logic [2:0] PARSE_IDLE = 3'd0;
  localparam logic [2:0] PARSE_HEADER = 3'd1;
  localparam logic [2:0] PARSE_PAYLOAD = 3'd2;
  localparam logic [2:0] PARSE_SKIP = 3'd3;
  localparam logic [2:0] PARSE_RESYNC = 3'd4;

  // input stage
  logic        a_valid;
  logic [63:0] a_data;
  logic        a_sop;
  logic        a_eop;
  logic [2:0]  a_mod;
  logic        a_err;

  // header beat 0
  logic [2:0]  state;
  logic [3:0]  header_class;
  logic        header_start;
  logic        header_end;
  logic [8:0]  header_stream;
  logic [15:0] header_source;

  // segment in progress
  logic        seg_end;
  logic [5:0]  seg_mtu_beats;
  logic [8:0]  seg_index;
  logic [5:0]  seg_beats;
  logic        seg_tag;
  logic        header_issued;
  logic        tag_next;

  // payload delay stages
  logic        b_valid;
  logic [63:0] b_data;
  logic        c_valid;
  logic [63:0] c_data;

  // failed middle segment, context operation next cycle
  logic        end_middle_fail;

  // end segments waiting for their header result
  logic [1:0]  end_count;
  logic [5:0]  end_beats [2];
  logic [2:0]  end_mod [2];
  logic        end_bad [2];
  logic        end_tag [2];

  // write pointer
  logic [6:0]  pointer_cell;
  logic [3:0]  pointer_beat;
  logic [6:0]  pointer_next0;
  logic [6:0]  pointer_next1;
  logic [5:0]  pointer_left;

  // decode
  logic        live;
  logic        abandon;
  logic        beat0_ok;
  logic        current_end;
  logic        current_tag;
  logic [5:0]  beats_total;
  logic        middle_fail;
  logic        take_beat0;
  logic        issue_header;
  logic        close_short;
  logic        end_event;
  logic        payload_beat;
  logic [2:0]  state_next;
  logic [1:0]  bad_next;
  logic        end_push;
  logic        end_fire;
  logic        end_good;

  assign rxf_ready = core_ready && !rxf_flush;

  // input register
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= rxf_valid && rxf_ready;
    end
  end

  always_ff @(posedge clk_rx) begin
    a_data <= rxf_data;
    a_sop <= rxf_sop;
    a_eop <= rxf_eop;
    a_mod <= rxf_mod;
    a_err <= rxf_err;
  end

  // decode the beat in the input stage
  always_comb begin
    live = a_valid && !rxf_flush;
    abandon = rxf_flush && header_issued;
    beat0_ok = (a_data[63:56] < 8'(NUM_CLASSES)) && (a_data[47:41] == 7'd0);
    current_end = (state == PARSE_HEADER) ? header_end : seg_end;
    current_tag = (state == PARSE_HEADER) ? tag_next : seg_tag;
    if (state == PARSE_HEADER) begin
      beats_total = 6'd0;
    end else if (seg_beats == 6'd63) begin
      beats_total = 6'd63;
    end else begin
      beats_total = seg_beats + 6'd1;
    end
    middle_fail = (state == PARSE_HEADER) || a_err || (beats_total != seg_mtu_beats) || (a_mod != 3'd0);
    take_beat0 = live && a_sop;
    issue_header = live && !a_sop && (state == PARSE_HEADER);
    close_short = live && a_sop && (state == PARSE_PAYLOAD);
    end_event = live && !a_sop && a_eop && ((state == PARSE_HEADER) || (state == PARSE_PAYLOAD));
    payload_beat = live && !a_sop && (state == PARSE_PAYLOAD);
    bad_next = 2'd0;
    state_next = state;
    if (live) begin
      if (a_sop) begin
        if (state == PARSE_HEADER) begin
          bad_next = bad_next + 2'd1;
        end
        if (a_eop) begin
          bad_next = bad_next + 2'd1;
          state_next = PARSE_IDLE;
        end else if (!beat0_ok) begin
          bad_next = bad_next + 2'd1;
          state_next = PARSE_SKIP;
        end else begin
          state_next = PARSE_HEADER;
        end
      end else begin
        // Resynchronize up to the next sop, ignoring eop
        if (state == PARSE_IDLE) begin
          bad_next = 2'd1;
          state_next = PARSE_RESYNC;
        end else if (a_eop && (state != PARSE_RESYNC)) begin
          state_next = PARSE_IDLE;
        end else if (state == PARSE_HEADER) begin
          state_next = PARSE_PAYLOAD;
        end
      end
    end else if (rxf_flush) begin
      state_next = PARSE_RESYNC;
    end
  end

  assign bad_count = bad_next;

  // parser state
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= PARSE_RESYNC;
      header_issued <= 1'b0;
      tag_next <= 1'b0;
    end else begin
      state <= state_next;
      if (issue_header) begin
        tag_next <= !tag_next;
      end
      // A header beat 1 that carries eop ends the segment in the cycle that issues its header
      if (issue_header && !end_event) begin
        header_issued <= 1'b1;
      end else if (abandon || end_event || close_short) begin
        header_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if (take_beat0) begin
      header_class <= a_data[59:56];
      header_start <= a_data[55];
      header_end <= a_data[54];
      header_stream <= a_data[40:32];
      header_source <= a_data[31:16];
    end
    if (issue_header) begin
      seg_end <= header_end;
      seg_mtu_beats <= cfg_mtu[8:3];
      seg_index <= header_stream;
      seg_tag <= tag_next;
      seg_beats <= 6'd0;
    end else if (payload_beat) begin
      seg_beats <= beats_total;
    end
  end

  // context operations: restore, header, failed end
  always_comb begin
    op_valid = 1'b0;
    op_kind = KIND_HEADER;
    op_index = seg_index;
    op_start = header_start;
    op_end = header_end;
    op_source = header_source;
    op_class = header_class;
    op_length = a_data[63:48];
    op_mtu = cfg_mtu;
    op_tag = tag_next;
    if (abandon) begin
      op_valid = 1'b1;
      op_kind = KIND_RESTORE;
    end else if (issue_header) begin
      op_valid = 1'b1;
      op_index = header_stream;
    end else if (close_short && !seg_end) begin
      op_valid = 1'b1;
      op_kind = KIND_END;
    end else if (end_middle_fail) begin
      op_valid = 1'b1;
      op_kind = KIND_END;
    end
  end

  assign seg_busy = header_issued || end_middle_fail;
  assign seg_busy_index = seg_index;

  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_middle_fail <= 1'b0;
    end else begin
      end_middle_fail <= end_event && !current_end && middle_fail;
    end
  end

  // payload delay stages, matched to the header result
  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= payload_beat;
      c_valid <= b_valid && !abandon;
    end
  end

  always_ff @(posedge clk_rx) begin
    b_data <= a_data;
    c_data <= b_data;
  end

  // write pointer
  always_comb begin
    write_valid = c_valid && (pointer_left != 6'd0) && !abandon;
    write_cell = pointer_cell;
    write_beat = pointer_beat;
    write_data = c_data;
  end

  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pointer_left <= '0;
    end else if (start_load) begin
      pointer_left <= start_beats;
    end else if (abandon) begin
      pointer_left <= '0;
    end else if (write_valid) begin
      pointer_left <= pointer_left - 6'd1;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (start_load) begin
      pointer_cell <= start_cell;
      pointer_beat <= start_beat;
      pointer_next0 <= start_next0;
      pointer_next1 <= start_next1;
    end else if (write_valid) begin
      pointer_beat <= pointer_beat + 4'd1;
      if (pointer_beat == 4'd15) begin
        pointer_cell <= pointer_next0;
        pointer_next0 <= pointer_next1;
      end
    end
  end

  // end segments: check the length once the header result is in
  always_comb begin
    end_push = (end_event || close_short) && current_end;
    end_fire = (end_count != 2'd0) && (result_tag == end_tag[0]);
    end_good = result_accepted && !end_bad[0] && (end_beats[0] == result_beats) && (end_mod[0] == result_last_bytes);
    enqueue_valid = end_fire && end_good;
    enqueue_class = result_class;
    enqueue_head = result_head;
    enqueue_length = result_length;
    enqueue_stream = result_stream;
    release_valid = end_fire && !end_good && result_accepted;
    release_head = result_head;
    release_tail = result_tail;
    release_cells = result_cells;
    lost_valid = release_valid;
    lost_class = result_class;
  end

  always_ff @(posedge clk_rx or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_count <= '0;
    end else if (end_push && !end_fire) begin
      end_count <= end_count + 2'd1;
    end else if (end_fire && !end_push) begin
      end_count <= end_count - 2'd1;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (end_fire) begin
      end_beats[0] <= end_beats[1];
      end_mod[0] <= end_mod[1];
      end_bad[0] <= end_bad[1];
      end_tag[0] <= end_tag[1];
    end
    if (end_push) begin
      if ((end_count == 2'd0) || ((end_count == 2'd1) && end_fire)) begin
        end_beats[0] <= beats_total;
        end_mod[0] <= a_mod;
        end_bad[0] <= close_short || a_err;
        end_tag[0] <= current_tag;
      end else begin
        end_beats[1] <= beats_total;
        end_mod[1] <= a_mod;
        end_bad[1] <= close_short || a_err;
        end_tag[1] <= current_tag;
      end
    end
  end

  // activity for the clock gates
  assign parser_busy = a_valid || b_valid || c_valid || end_middle_fail || (end_count != 2'd0);
  assign write_busy = c_valid;
  assign end_pending = end_count != 2'd0;

endmodule
