// Transmit segmenter

module segmenter #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                   core_clk_free,
  input  logic                   clk_seg,
  input  logic                   clk_sched,
  input  logic                   core_rst_n,
  input  logic                   core_ready,
  input  logic [8:0]             cfg_mtu,

  input  logic                   dsp_in_valid,
  output logic                   dsp_in_ready,
  input  logic [63:0]            dsp_in_data,
  input  logic                   dsp_in_sop,
  input  logic                   dsp_in_eop,
  input  logic [2:0]             dsp_in_mod,
  input  logic [15:0]            dsp_in_stream,
  input  logic [3:0]             dsp_in_class,
  output logic [15:0]            dsp_in_class_ready,

  input  logic [3:0]             sts_free_slots,
  input  logic [2:0]             slot_free_head,
  input  logic [NUM_CLASSES-1:0] class_room,

  output logic                   seg_alloc,
  output logic                   seg_enqueue,
  output logic [3:0]             seg_class,
  output logic [2:0]             seg_slot,
  output logic [8:0]             seg_mtu,
  output logic [15:0]            seg_stream,
  output logic                   seg_start,
  output logic                   seg_end,
  output logic [8:0]             seg_length,
  output logic [12:0]            seg_pdu_length,
  output logic                   seg_refund,
  output logic [3:0]             seg_refund_class,
  output logic [8:0]             seg_refund_bytes,
  output logic                   seg_drop,
  output logic [2:0]             seg_drop_slot,

  input  logic                   stg_read_enable,
  input  logic [7:0]             stg_read_address,
  output logic [63:0]            stg_read_data,

  output logic                   inc_tx_bad,
  output logic                   cg_seg_enable
);

  // DSP port registers, ungated
  logic        dsp_in_valid_port;
  logic [63:0] dsp_in_data_port;
  logic        dsp_in_sop_port;
  logic        dsp_in_eop_port;
  logic [2:0]  dsp_in_mod_port;
  logic [15:0] dsp_in_stream_port;
  logic [3:0]  dsp_in_class_port;
  logic        dsp_in_ready_port;
  logic [15:0] dsp_in_class_ready_port;

  // Flags and counts, ungated
  logic        ready_shown_q;
  logic [15:0] class_ready_shown_q;
  logic        offer_waiting_q;
  logic        offer_admit_q;
  logic        slot_room_q;
  logic        bad_q;
  logic [3:0]  bad_left_q;
  logic [1:0]  bad_event_q;

  // Skid buffer
  logic [63:0] skid_data [2];
  logic        skid_sop [2];
  logic        skid_eop [2];
  logic [2:0]  skid_mod [2];
  logic [15:0] skid_stream [2];
  logic [3:0]  skid_class [2];
  logic        skid_admit [2];
  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_write;

  // Input stage, per segment
  logic        seg_open_q;
  logic [3:0]  seg_class_q;
  logic [4:0]  seg_beat_q;
  logic [4:0]  seg_last_q;
  logic [8:0]  seg_mtu_q;
  logic [15:0] pdu_open_q;
  logic [9:0]  pdu_beats_q [NUM_CLASSES];
  logic [15:0] pdu_full;
  logic        resync_q;

  // Write stage beat
  logic        back_valid;
  logic        back_write;
  logic        back_abort;
  logic        back_start;
  logic        back_end;
  logic        back_sop;
  logic        back_eop;
  logic [2:0]  back_mod;
  logic [3:0]  back_class;
  logic [4:0]  back_beat;
  logic [15:0] back_stream;
  logic [63:0] back_data;

  // Write stage, per segment and per class
  logic [2:0]  slot_q;
  logic [8:0]  bytes_q;
  logic [12:0] pdu_run_q;
  logic [15:0] stream_q;
  logic        start_flag_q;
  logic [12:0] pdu_bytes [NUM_CLASSES];
  logic [15:0] pdu_stream [NUM_CLASSES];

  // Beat at the head of the input
  logic        port_beat;
  logic        skid_any;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_sop;
  logic        head_eop;
  logic [2:0]  head_mod;
  logic [15:0] head_stream;
  logic [3:0]  head_class;
  logic        head_admit;
  logic        port_admit;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  logic        ready_next;

  // Input decisions
  logic        opening;
  logic        hold;
  logic        take;
  logic        class_open;
  logic        class_admit;
  logic        class_full;
  logic        same_class;
  logic        restart;
  logic        at_last_beat;
  logic        accept;
  logic        start_now;
  logic        end_now;
  logic        close_now;
  logic        drop_now;
  logic        abort_now;
  logic        abandon_now;
  logic [3:0]  bad_total;
  logic        seg_open_next;

  // Slot look-ahead
  logic [2:0]  starts_ahead;
  logic        slot_ok;
  logic        slot_ok_shown;
  logic [15:0] waiting_class;
  logic [15:0] room_next;
  logic [15:0] class_ready_next;

  // Write stage datapath
  logic [2:0]  slot;
  logic [3:0]  beat_bytes;
  logic [3:0]  beat_size;
  logic [8:0]  refund_bytes;
  logic [8:0]  bytes_new;
  logic [12:0] saved_bytes;
  logic [15:0] saved_stream;
  logic [12:0] pdu_base;
  logic [12:0] pdu_run_new;
  logic [15:0] stream;
  logic        start_flag;
  logic        has_refund;
  logic [8:0]  segment_mtu;
  logic [7:0]  write_address;
  logic        write_enable;

  // Flag classes whose PDU holds 4096 bytes
  always_comb begin
    pdu_full = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      pdu_full[c] = pdu_beats_q[c][9];
    end
  end

  // Pick the oldest beat, from the skid buffer or the port registers
  // The port registers hold a beat one cycle after it moved, so a beat is real only if dsp_in_ready was 1 in the
  // cycle before. A beat is admitted if its class bit was 1 in any cycle in which the DSP showed it, because
  // valid/ready makes the DSP hold a start shown under a 1 through a stall in which the bit may fall.
  always_comb begin
    port_admit = class_ready_shown_q[dsp_in_class_port] | (offer_waiting_q & offer_admit_q);
    port_beat = dsp_in_valid_port & ready_shown_q;
    skid_any = skid_count != 2'd0;
    head_valid = skid_any | port_beat;
    if (skid_any) begin
      head_data = skid_data[skid_read];
      head_sop = skid_sop[skid_read];
      head_eop = skid_eop[skid_read];
      head_mod = skid_mod[skid_read];
      head_stream = skid_stream[skid_read];
      head_class = skid_class[skid_read];
      head_admit = skid_admit[skid_read];
    end else begin
      head_data = dsp_in_data_port;
      head_sop = dsp_in_sop_port;
      head_eop = dsp_in_eop_port;
      head_mod = dsp_in_mod_port;
      head_stream = dsp_in_stream_port;
      head_class = dsp_in_class_port;
      head_admit = port_admit;
    end
  end

  // Decide what the head beat does
  // A sop on the class of the open segment drops that segment (abort) and is then taken like a sop at a
  // segment boundary. A dropped beat counts in TX_BAD only with its eop, so a dropped PDU counts once.
  // A start sent while its class bit was 1 is taken even if the start just before it used the room that
  // the bit showed. It may then hold a third slot of its class and take the bucket below zero. It waits
  // at the head only while no slot is free, and then no class could start.
  always_comb begin
    class_open = pdu_open_q[head_class];
    class_admit = head_admit;
    class_full = pdu_full[head_class];
    same_class = head_class == seg_class_q;
    restart = seg_open_q & same_class & head_sop;
    at_last_beat = seg_beat_q == seg_last_q;
    opening = ~(seg_open_q & ~restart) & (head_sop | (class_open & ~class_full));
    hold = head_valid & opening & class_admit & ~slot_room_q;
    take = head_valid & ~hold;
    if (seg_open_q && !restart) begin
      accept = take & same_class & ~class_full;
      start_now = 1'b0;
      end_now = accept & (head_eop | at_last_beat);
      close_now = take & ~same_class;
      abort_now = take & same_class & class_full;
      seg_open_next = ~(end_now | close_now | abort_now);
    end else begin
      accept = take & class_admit & opening;
      start_now = accept;
      end_now = accept & head_eop;
      close_now = 1'b0;
      abort_now = take & restart;
      seg_open_next = accept & ~head_eop;
    end
    drop_now = take & ~accept;
    abandon_now = take & head_sop & class_open & ~close_now;
    bad_total = 4'(bad_event_q[0]) + 4'(bad_event_q[1]) + bad_left_q;
  end

  // Stall the port while the skid buffer could overflow or a start waits
  // Two beats can still arrive after dsp_in_ready falls: the one in the port registers and the one sent
  // in the cycle that the block decides, so ready stays 1 only while the buffer and those beats fit in two.
  // Keep ready at 0 for the whole of a wait, which lasts until the scheduler frees a slot.
  always_comb begin
    skid_pop = skid_any & take;
    skid_push = port_beat & (skid_any | ~take);
    skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
    ready_next = core_ready & ~hold & ((3'(skid_count_next) + 3'(dsp_in_ready_port)) <= 3'd1);
  end

  // Look ahead at slots and tokens for the next cycle
  // The flags are registered, so a class is held not ready in the cycle after its own start, and a
  // start must find a slot left after the one taken now. A short segment's refund goes with its
  // enqueue, so it never meets the charge of the class's next start in the scheduler.
  // The head's slot room counts the starts taken so far. The class bits shown to the DSP also count every
  // beat left waiting in the skid buffer as a start of its class, so a waiting start is never offered
  // to the DSP a second time.
  always_comb begin
    starts_ahead = 3'(start_now) + 3'(skid_count_next);
    slot_ok = sts_free_slots > 4'(start_now);
    slot_ok_shown = sts_free_slots > 4'(starts_ahead);
    waiting_class = '0;
    room_next = '0;
    class_ready_next = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (skid_push && dsp_in_class_port == 4'(c)) begin
        waiting_class[c] = 1'b1;
      end
      if (skid_any && !skid_pop && skid_class[skid_read] == 4'(c)) begin
        waiting_class[c] = 1'b1;
      end
      if (skid_count == 2'd2 && skid_class[~skid_read] == 4'(c)) begin
        waiting_class[c] = 1'b1;
      end
      room_next[c] = core_ready & slot_ok & class_room[c];
      if (start_now && head_class == 4'(c)) begin
        room_next[c] = 1'b0;
      end
      class_ready_next[c] = room_next[c] & slot_ok_shown & ~waiting_class[c];
    end
  end

  // Register the DSP inputs
  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsp_in_valid_port <= 1'b0;
    end else begin
      dsp_in_valid_port <= dsp_in_valid;
    end
  end

  always_ff @(posedge core_clk_free) begin
    dsp_in_data_port <= dsp_in_data;
    dsp_in_sop_port <= dsp_in_sop;
    dsp_in_eop_port <= dsp_in_eop;
    dsp_in_mod_port <= dsp_in_mod;
    dsp_in_stream_port <= dsp_in_stream;
    dsp_in_class_port <= dsp_in_class;
  end

  // Register port flags and skid buffer control
  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsp_in_ready_port <= 1'b0;
      dsp_in_class_ready_port <= '0;
      ready_shown_q <= 1'b0;
      class_ready_shown_q <= '0;
      offer_waiting_q <= 1'b0;
      offer_admit_q <= 1'b0;
      slot_room_q <= 1'b0;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      bad_q <= 1'b0;
      bad_left_q <= '0;
      bad_event_q <= '0;
    end else begin
      dsp_in_ready_port <= ready_next;
      dsp_in_class_ready_port <= class_ready_next;
      ready_shown_q <= dsp_in_ready_port;
      class_ready_shown_q <= dsp_in_class_ready_port;
      offer_waiting_q <= dsp_in_valid_port & ~ready_shown_q;
      offer_admit_q <= port_admit;
      slot_room_q <= core_ready & slot_ok;
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      // Count a dropped PDU one cycle after its beat, to keep the count off the port paths
      bad_event_q <= {abandon_now, drop_now & head_eop & ~(resync_q & ~head_sop)};
      // Hold over a second event of one cycle
      bad_q <= bad_total != 4'd0;
      bad_left_q <= bad_total - 4'(bad_total != 4'd0);
    end
  end

  assign dsp_in_ready = dsp_in_ready_port;
  assign dsp_in_class_ready = dsp_in_class_ready_port;
  assign inc_tx_bad = bad_q;

  // Fill the skid buffer
  always_ff @(posedge clk_seg) begin
    if (skid_push) begin
      skid_data[skid_write] <= dsp_in_data_port;
      skid_sop[skid_write] <= dsp_in_sop_port;
      skid_eop[skid_write] <= dsp_in_eop_port;
      skid_mod[skid_write] <= dsp_in_mod_port;
      skid_stream[skid_write] <= dsp_in_stream_port;
      skid_class[skid_write] <= dsp_in_class_port;
      skid_admit[skid_write] <= port_admit;
    end
  end

  // Track the open segment
  always_ff @(posedge clk_seg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seg_open_q <= 1'b0;
      seg_class_q <= '0;
      seg_beat_q <= '0;
      seg_last_q <= '0;
      seg_mtu_q <= '0;
    end else if (take) begin
      seg_open_q <= seg_open_next;
      if (start_now) begin
        seg_class_q <= head_class;
        seg_beat_q <= 5'd1;
        seg_last_q <= 5'(cfg_mtu[8:3] - 6'd1);
        seg_mtu_q <= cfg_mtu;
      end else if (accept) begin
        seg_beat_q <= seg_beat_q + 5'd1;
      end
    end
  end

  // Drop a beat held over a core reset without a count
  // The DSP cannot withdraw a beat that it showed before the reset, and it moves once dsp_in_ready rises, so
  // the first beat taken after the reset is never counted in TX_BAD when it has no sop. A first beat with sop is
  // counted like any other.
  always_ff @(posedge clk_seg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resync_q <= 1'b1;
    end else if (take) begin
      resync_q <= 1'b0;
    end
  end

  // Track open PDUs and their beats per class
  always_ff @(posedge clk_seg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pdu_open_q <= '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        pdu_beats_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (accept && head_class == 4'(c)) begin
          pdu_open_q[c] <= ~head_eop;
        end else if (close_now && seg_class_q == 4'(c)) begin
          pdu_open_q[c] <= 1'b0;
        end else if (drop_now && !close_now && head_class == 4'(c)) begin
          pdu_open_q[c] <= 1'b0;
        end
        if (accept && head_class == 4'(c)) begin
          pdu_beats_q[c] <= head_sop ? 10'd1 : pdu_beats_q[c] + 10'd1;
        end
      end
    end
  end

  // Hand the beat to the write stage in the same cycle
  // The port registers take the place of a write-stage register, so a segment reaches the scheduler
  // as early as an unregistered port would give it.
  always_comb begin
    back_valid = accept | close_now | abort_now;
    back_write = accept;
    back_abort = abort_now;
    back_start = start_now;
    back_end = end_now | close_now;
    back_sop = head_sop;
    back_eop = head_eop & accept;
    back_mod = head_mod;
    back_class = seg_open_q ? seg_class_q : head_class;
    back_beat = start_now ? 5'd0 : seg_beat_q;
    back_stream = head_stream;
    back_data = head_data;
  end

  // Count bytes and pick the slot
  always_comb begin
    saved_bytes = '0;
    saved_stream = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (back_class == 4'(c)) begin
        saved_bytes = pdu_bytes[c];
        saved_stream = pdu_stream[c];
      end
    end
    slot = back_start ? slot_free_head : slot_q;
    if (!back_write) begin
      beat_bytes = 4'd0;
    end else if (back_eop && back_mod != 3'd0) begin
      beat_bytes = {1'b0, back_mod};
    end else begin
      beat_bytes = 4'd8;
    end
    bytes_new = (back_start ? 9'd0 : bytes_q) + 9'(beat_bytes);
    pdu_base = back_sop ? 13'd0 : saved_bytes;
    pdu_run_new = (back_start ? pdu_base : pdu_run_q) + 13'(beat_bytes);
    if (!back_start) begin
      stream = stream_q;
    end else if (back_sop) begin
      stream = back_stream;
    end else begin
      stream = saved_stream;
    end
    start_flag = back_start ? back_sop : start_flag_q;
    // Take the MTU in force at a start, since the latched one still belongs to the previous segment
    segment_mtu = back_start ? cfg_mtu : seg_mtu_q;

    // Form the refund from registers and the beat's own size, selected last
    // The refund feeds the token buckets, and the take decision settles late.
    beat_size = (head_eop && back_mod != 3'd0) ? {1'b0, back_mod} : 4'd8;
    if (back_start) begin
      refund_bytes = cfg_mtu - 9'(beat_size);
    end else if (back_write) begin
      refund_bytes = seg_mtu_q - bytes_q - 9'(beat_size);
    end else begin
      refund_bytes = seg_mtu_q - bytes_q;
    end
    has_refund = refund_bytes != 9'd0;
    write_enable = back_valid & back_write;
    write_address = {slot, back_beat};
  end

  // Requests to the scheduler
  assign seg_alloc = back_valid & back_start;
  assign seg_enqueue = back_valid & back_end;
  assign seg_class = back_class;
  assign seg_slot = slot;
  assign seg_mtu = segment_mtu;
  assign seg_stream = stream;
  assign seg_start = start_flag;
  assign seg_end = back_eop;
  assign seg_length = bytes_new;
  assign seg_pdu_length = pdu_run_new;
  assign seg_refund = back_valid & back_end & has_refund;
  assign seg_refund_class = back_class;
  assign seg_refund_bytes = refund_bytes;
  assign seg_drop = back_valid & back_abort;
  assign seg_drop_slot = slot_q;

  // Update segment and PDU state
  always_ff @(posedge clk_seg) begin
    if (back_valid) begin
      slot_q <= slot;
      bytes_q <= bytes_new;
      pdu_run_q <= pdu_run_new;
      stream_q <= stream;
      start_flag_q <= start_flag;
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (back_valid && back_end && back_class == 4'(c)) begin
        pdu_bytes[c] <= pdu_run_new;
      end
      if (back_valid && back_start && back_sop && back_class == 4'(c)) begin
        pdu_stream[c] <= back_stream;
      end
    end
  end

  // Staging memory
  sram_256x32 stg_lo (
    .clk_write     (clk_seg),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (back_data[31:0]),
    .clk_read      (clk_sched),
    .read_enable   (stg_read_enable),
    .read_address  (stg_read_address),
    .read_data     (stg_read_data[31:0])
  );

  sram_256x32 stg_hi (
    .clk_write     (clk_seg),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (back_data[63:32]),
    .clk_read      (clk_sched),
    .read_enable   (stg_read_enable),
    .read_address  (stg_read_address),
    .read_data     (stg_read_data[63:32])
  );

  // Run the clock for a registered or buffered beat
  assign cg_seg_enable = dsp_in_valid_port | skid_any;

endmodule
