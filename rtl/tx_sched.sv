// Transmit scheduler

module tx_sched #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                         core_clk_free,
  input  logic                         clk_sched,
  input  logic                         core_rst_n,
  input  logic                         core_rst_aligned_n,
  input  logic [8:0]                   cfg_mtu,
  input  logic [15:0]                  cfg_local_id,
  input  logic [NUM_CLASSES-1:0][12:0] cfg_quantum,
  input  logic [NUM_CLASSES-1:0][15:0] cfg_rate,
  input  logic [NUM_CLASSES-1:0][15:0] cfg_burst,

  input  logic                         seg_alloc,
  input  logic                         seg_enqueue,
  input  logic [3:0]                   seg_class,
  input  logic [2:0]                   seg_slot,
  input  logic [8:0]                   seg_mtu,
  input  logic [15:0]                  seg_stream,
  input  logic                         seg_start,
  input  logic                         seg_end,
  input  logic [8:0]                   seg_length,
  input  logic [12:0]                  seg_pdu_length,
  input  logic                         seg_refund,
  input  logic [3:0]                   seg_refund_class,
  input  logic [8:0]                   seg_refund_bytes,
  input  logic                         seg_drop,
  input  logic [2:0]                   seg_drop_slot,

  output logic [3:0]                   sts_free_slots,
  output logic [2:0]                   slot_free_head,
  output logic [NUM_CLASSES-1:0]       class_room,

  output logic                         stg_read_enable,
  output logic [7:0]                   stg_read_address,
  input  logic [63:0]                  stg_read_data,

  output logic                         txf_valid,
  input  logic                         txf_ready,
  output logic [63:0]                  txf_data,
  output logic                         txf_sop,
  output logic                         txf_eop,
  output logic [2:0]                   txf_mod,
  input  logic                         txf_flush,

  output logic [NUM_CLASSES-1:0]       inc_tx_segments,
  output logic [NUM_CLASSES-1:0]       inc_tx_pdus,
  output logic [NUM_CLASSES-1:0]       inc_tx_aborted,
  output logic                         cg_sched_enable
);

  localparam logic [1:0] SELECT = 2'd0;
  localparam logic [1:0] LOOK = 2'd1;
  localparam logic [1:0] DECIDE = 2'd2;

  localparam logic [1:0] HEADER0 = 2'd0;
  localparam logic [1:0] HEADER1 = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;

  // Slot free list and class queues
  logic [7:0]  free_map;
  logic [3:0]  free_count;
  logic [1:0]  held [NUM_CLASSES];
  logic [1:0]  queue_count [NUM_CLASSES];
  logic [2:0]  queue_first [NUM_CLASSES];
  logic [2:0]  queue_second [NUM_CLASSES];
  logic [2:0]  queue_third [NUM_CLASSES];

  // Slot descriptors
  logic [15:0] desc_stream [8];
  logic        desc_start [8];
  logic        desc_end [8];
  logic [8:0]  desc_length [8];
  logic [12:0] desc_pdu_length [8];

  // Token buckets and deficits
  // A bucket is signed, because a start that followed the class's last admitted start too closely to see
  // its charge is still taken, and it can leave the bucket up to about one MTU below zero.
  logic signed [16:0] bucket [NUM_CLASSES];
  logic        refill_due [NUM_CLASSES];
  logic [7:0]  refill_timer;
  logic [13:0] deficit [NUM_CLASSES];

  // Round robin
  logic [1:0]  drr_state;
  logic [3:0]  drr_class;
  logic        drr_active;
  logic [2:0]  head_slot_q;
  logic [8:0]  head_length_q;
  logic        next_valid;
  logic [3:0]  next_class;
  logic [2:0]  next_slot;

  // Sender
  logic        send_valid;
  logic [1:0]  send_phase;
  logic [4:0]  send_index;
  logic [4:0]  send_last;
  logic [2:0]  send_mod;
  logic [2:0]  send_slot;
  logic        send_record;

  // Segments in flight
  logic [3:0]  record_class [2];
  logic [2:0]  record_slot [2];
  logic        record_start [2];
  logic        record_end [2];
  logic [15:0] record_stream [2];
  logic [12:0] record_pdu_length [2];
  logic        record_freed [2];
  logic        record_write;
  logic        record_read;
  logic [1:0]  record_count;
  logic        aborting_q;

  // Read pipeline
  logic        m_valid;
  logic [1:0]  m_kind;
  logic        m_record;
  logic        m_last;
  logic [2:0]  m_mod;
  logic        r_valid;
  logic [1:0]  r_kind;
  logic        r_record;
  logic        r_last;
  logic [2:0]  r_mod;
  logic [63:0] read_q;

  // Output queue
  logic [63:0] out_data [3];
  logic        out_sop [3];
  logic        out_eop [3];
  logic [2:0]  out_mod [3];
  logic [1:0]  out_count;

  // Counter strobes
  logic [NUM_CLASSES-1:0] segments_q;
  logic [NUM_CLASSES-1:0] pdus_q;
  logic [NUM_CLASSES-1:0] aborted_q;

  // Decisions
  logic        halt;
  logic        pop;
  logic        pop_end;
  logic [2:0]  occupancy;
  logic        credit_ok;
  logic        issue;
  logic        issue_payload;
  logic        issue_last;
  logic        record_full;
  logic        load;
  logic        abort_pop;
  logic        release_now;
  logic [2:0]  release_slot;
  logic [3:0]  release_class;
  logic        push;
  logic        shift;
  logic [1:0]  push_position;
  logic [63:0] push_data;
  logic [63:0] header0;
  logic [63:0] header1;
  logic [NUM_CLASSES-1:0] nonempty;
  logic        any_queued;
  logic        near_end;
  logic        choose;
  logic        stay;
  logic [3:0]  grant;
  logic        grant_found;
  logic [2:0]  current_first;
  logic [1:0]  current_count;
  logic [13:0] current_deficit;
  logic        fits;
  logic        next_free;
  logic        pick;
  logic        empty_after;
  logic [13:0] deficit_left;
  logic        tick;
  logic [NUM_CLASSES-1:0] full;
  logic [NUM_CLASSES-1:0] over;
  logic signed [16:0] bucket_next [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] due_next;
  logic signed [17:0] charge_base [NUM_CLASSES];
  logic signed [17:0] late_sum [NUM_CLASSES];
  logic signed [17:0] rate_sum [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] queue_enqueue;
  logic [NUM_CLASSES-1:0] queue_pick;
  logic [1:0]  queue_position [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] segments_next;
  logic [NUM_CLASSES-1:0] pdus_next;
  logic [NUM_CLASSES-1:0] aborted_next;

  // Find the lowest free slot
  always_comb begin
    slot_free_head = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (free_map[s]) begin
        slot_free_head = 3'(s);
      end
    end
  end

  assign sts_free_slots = free_count;

  // Decide the sender and output steps
  always_comb begin
    halt = txf_flush | aborting_q;
    txf_valid = (out_count != 2'd0) & ~txf_flush;
    pop = txf_valid & txf_ready;
    pop_end = pop & out_eop[0];
    occupancy = 3'(out_count) + 3'(r_valid) + 3'(m_valid) - 3'(pop);
    credit_ok = occupancy <= 3'd2;
    issue = send_valid & credit_ok & ~halt;
    issue_payload = issue & (send_phase == PAYLOAD);
    issue_last = issue_payload & (send_index == send_last);
    record_full = (record_count == 2'd2) & ~pop_end;
    load = next_valid & (~send_valid | issue_last) & ~halt & ~record_full;
    abort_pop = halt & (record_count != 2'd0);
    push = r_valid & ~halt;
    shift = (out_count != 2'd0) & txf_ready;
    push_position = out_count - 2'(shift);
  end

  assign stg_read_enable = issue_payload;
  assign stg_read_address = {send_slot, send_index};

  // Release a slot after its last beat or on abort
  always_comb begin
    if (abort_pop) begin
      release_now = ~record_freed[record_read];
      release_slot = record_slot[record_read];
      release_class = record_class[record_read];
    end else begin
      release_now = issue_last;
      release_slot = send_slot;
      release_class = record_class[send_record];
    end
  end

  // Build the header beats
  always_comb begin
    header0 = {4'd0, record_class[r_record], record_start[r_record], record_end[r_record], 6'd0,
               record_stream[r_record], cfg_local_id, 16'd0};
    header1 = 64'd0;
    if (record_end[r_record]) begin
      header1[63:48] = {3'd0, record_pdu_length[r_record]};
    end
    case (r_kind)
      HEADER0: push_data = header0;
      HEADER1: push_data = header1;
      default: push_data = read_q;
    endcase
  end

  // Strobe counters
  always_comb begin
    segments_next = '0;
    pdus_next = '0;
    aborted_next = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (record_class[record_read] == 4'(c)) begin
        segments_next[c] = pop_end;
        pdus_next[c] = pop_end & record_end[record_read];
        aborted_next[c] = abort_pop;
      end
    end
  end

  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segments_q <= '0;
      pdus_q <= '0;
      aborted_q <= '0;
    end else begin
      segments_q <= segments_next;
      pdus_q <= pdus_next;
      aborted_q <= aborted_next;
    end
  end

  assign inc_tx_segments = segments_q;
  assign inc_tx_pdus = pdus_q;
  assign inc_tx_aborted = aborted_q;

  // Update the free list
  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_map <= 8'hFF;
      free_count <= 4'd8;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (seg_alloc && slot_free_head == 3'(s)) begin
          free_map[s] <= 1'b0;
        end
        if (release_now && release_slot == 3'(s)) begin
          free_map[s] <= 1'b1;
        end
        if (seg_drop && seg_drop_slot == 3'(s)) begin
          free_map[s] <= 1'b1;
        end
      end
      free_count <= free_count - 4'(seg_alloc) + 4'(release_now) + 4'(seg_drop);
    end
  end

  // Count slots held per class
  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        held[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        held[c] <= held[c] + 2'(seg_alloc && seg_class == 4'(c)) - 2'(release_now && release_class == 4'(c)) -
                   2'(seg_drop && seg_class == 4'(c));
      end
    end
  end

  // Store descriptors
  always_ff @(posedge clk_sched) begin
    for (int s = 0; s < 8; s++) begin
      if (seg_enqueue && seg_slot == 3'(s)) begin
        desc_stream[s] <= seg_stream;
        desc_start[s] <= seg_start;
        desc_end[s] <= seg_end;
        desc_length[s] <= seg_length;
        desc_pdu_length[s] <= seg_pdu_length;
      end
    end
  end

  // Select the class in round robin order
  always_comb begin
    current_first = 3'd0;
    current_count = 2'd0;
    current_deficit = 14'd0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      nonempty[c] = queue_count[c] != 2'd0;
      if (drr_class == 4'(c)) begin
        current_first = queue_first[c];
        current_count = queue_count[c];
        current_deficit = deficit[c];
      end
    end
    any_queued = |nonempty;
    if (!send_valid) begin
      near_end = 1'b1;
    end else if (send_phase == PAYLOAD) begin
      near_end = (send_last - send_index) < 5'd8;
    end else begin
      near_end = send_last < 5'd6;
    end
    // Choose late so that a class with two slots has both staged when it is visited
    choose = ~next_valid & near_end;
    stay = drr_active & (current_count != 2'd0);
    grant = 4'd0;
    grant_found = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!grant_found && nonempty[c] && 4'(c) > drr_class) begin
        grant = 4'(c);
        grant_found = 1'b1;
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!grant_found && nonempty[c]) begin
        grant = 4'(c);
        grant_found = 1'b1;
      end
    end
    fits = {5'd0, head_length_q} <= current_deficit;
    next_free = ~next_valid | load;
    pick = (drr_state == DECIDE) & fits & next_free;
    empty_after = (current_count == 2'd1) & ~(seg_enqueue & (seg_class == drr_class));
    deficit_left = current_deficit - {5'd0, head_length_q};
  end

  // Step the round robin
  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drr_state <= SELECT;
      drr_class <= 4'd0;
      drr_active <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      case (drr_state)
        SELECT: begin
          if (!choose) begin
            drr_state <= SELECT;
          end else if (stay) begin
            drr_state <= LOOK;
          end else if (any_queued) begin
            drr_class <= grant;
            drr_active <= 1'b1;
            drr_state <= LOOK;
          end else begin
            drr_active <= 1'b0;
          end
        end
        LOOK: begin
          drr_state <= DECIDE;
        end
        default: begin
          if (!fits) begin
            drr_active <= 1'b0;
            drr_state <= SELECT;
          end else if (next_free) begin
            drr_active <= ~empty_after & (deficit_left != 14'd0);
            drr_state <= SELECT;
          end
        end
      endcase
      if (pick) begin
        next_valid <= 1'b1;
      end else if (load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Latch the head and the pick
  always_ff @(posedge clk_sched) begin
    if (drr_state == LOOK) begin
      head_slot_q <= current_first;
      head_length_q <= desc_length[current_first];
    end
    if (pick) begin
      next_class <= drr_class;
      next_slot <= head_slot_q;
    end
  end

  // Update deficits
  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        deficit[c] <= 14'd0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (drr_state == SELECT && choose && !stay && any_queued && grant == 4'(c)) begin
          deficit[c] <= deficit[c] + {1'b0, cfg_quantum[c]};
        end else if (pick && drr_class == 4'(c)) begin
          deficit[c] <= empty_after ? 14'd0 : deficit_left;
        end
      end
    end
  end

  // Queue staged slots per class
  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        queue_count[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        queue_count[c] <= queue_count[c] + 2'(seg_enqueue && seg_class == 4'(c)) - 2'(pick && drr_class == 4'(c));
      end
    end
  end

  // Shift out the picked slot and write the new one behind the rest
  // A class can hold three slots, the third taken by a start that came right after another of its class.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      queue_enqueue[c] = seg_enqueue & (seg_class == 4'(c));
      queue_pick[c] = pick & (drr_class == 4'(c));
      queue_position[c] = queue_count[c] - 2'(queue_pick[c]);
    end
  end

  always_ff @(posedge clk_sched) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (queue_pick[c]) begin
        queue_first[c] <= queue_second[c];
        queue_second[c] <= queue_third[c];
      end
      if (queue_enqueue[c]) begin
        case (queue_position[c])
          2'd0: queue_first[c] <= seg_slot;
          2'd1: queue_second[c] <= seg_slot;
          default: queue_third[c] <= seg_slot;
        endcase
      end
    end
  end

  // Refill every 256 cycles and charge admitted segments
  assign tick = refill_timer == 8'hFF;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      // Charge first and add the refund last, since the refund settles latest
      // A one-beat segment is charged and refunded in the same cycle.
      charge_base[c] = (seg_alloc && seg_class == 4'(c)) ? 18'(bucket[c]) - $signed({9'd0, seg_mtu}) : 18'(bucket[c]);
      late_sum[c] = charge_base[c] + $signed({9'd0, (seg_refund && seg_refund_class == 4'(c)) ? seg_refund_bytes : 9'd0});
      rate_sum[c] = 18'(bucket[c]) + $signed({2'd0, cfg_rate[c]});
      over[c] = bucket[c] > $signed({1'b0, cfg_burst[c]});
      due_next[c] = 1'b0;
      if (cfg_rate[c] == 16'd0) begin
        bucket_next[c] = {1'b0, cfg_burst[c]};
      end else if (seg_alloc && seg_class == 4'(c)) begin
        // Stop at the most negative value, which admitted starts never reach
        bucket_next[c] = (late_sum[c] < -18'sd65536) ? 17'sh1_0000 : late_sum[c][16:0];
        due_next[c] = tick | refill_due[c];
      end else if (over[c]) begin
        bucket_next[c] = {1'b0, cfg_burst[c]};
      end else if ((seg_refund && seg_refund_class == 4'(c)) || tick || refill_due[c]) begin
        // Add without the cap, which the next cycle applies while the class admits nothing
        if (seg_refund && seg_refund_class == 4'(c)) begin
          bucket_next[c] = (late_sum[c] > 18'sd65535) ? 17'sd65535 : late_sum[c][16:0];
        end else begin
          bucket_next[c] = (rate_sum[c] > 18'sd65535) ? 17'sd65535 : rate_sum[c][16:0];
        end
        due_next[c] = (seg_refund && seg_refund_class == 4'(c)) & (tick | refill_due[c]);
      end else begin
        bucket_next[c] = bucket[c];
      end
      full[c] = bucket[c] == $signed({1'b0, cfg_burst[c]});
      // A bucket left above a lowered BURST admits nothing until it is cut back
      class_room[c] = ~held[c][1] & ((cfg_rate[c] == 16'd0) | ((bucket[c] >= $signed({8'd0, cfg_mtu})) & ~over[c]));
    end
  end

  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refill_timer <= 8'd0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        bucket[c] <= 17'sd4096;
        refill_due[c] <= 1'b0;
      end
    end else begin
      refill_timer <= refill_timer + 8'd1;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        bucket[c] <= bucket_next[c];
        refill_due[c] <= due_next[c];
      end
    end
  end

  // Step the sender
  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      send_valid <= 1'b0;
      send_phase <= HEADER0;
      send_index <= 5'd0;
    end else if (halt) begin
      send_valid <= 1'b0;
    end else if (load) begin
      send_valid <= 1'b1;
      send_phase <= HEADER0;
      send_index <= 5'd0;
    end else if (issue_last) begin
      send_valid <= 1'b0;
    end else if (issue) begin
      if (send_phase == PAYLOAD) begin
        send_index <= send_index + 5'd1;
      end else begin
        send_phase <= send_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_sched) begin
    if (load) begin
      send_last <= 5'((desc_length[next_slot] - 9'd1) >> 3);
      send_mod <= desc_length[next_slot][2:0];
      send_slot <= next_slot;
      send_record <= record_write;
    end
  end

  // Keep the records of segments in flight
  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_write <= 1'b0;
      record_read <= 1'b0;
      record_count <= 2'd0;
    end else begin
      if (load) begin
        record_write <= ~record_write;
      end
      if (pop_end || abort_pop) begin
        record_read <= ~record_read;
      end
      record_count <= record_count + 2'(load) - 2'(pop_end | abort_pop);
    end
  end

  // Hold an abort for one more cycle
  // The abort flag, the last pipeline stage and the output count take the aligned reset, as do the pending flag of
  // the FIFO and the local ID. They decide the FIFO write and the beat behind it, so a reset that asserts inside an
  // edge's capture window neither tears that beat nor changes whether it is written.
  always_ff @(posedge clk_sched or negedge core_rst_aligned_n) begin
    if (!core_rst_aligned_n) begin
      aborting_q <= 1'b0;
    end else begin
      aborting_q <= abort_pop & (record_count != 2'd1);
    end
  end

  always_ff @(posedge clk_sched) begin
    for (int i = 0; i < 2; i++) begin
      if (load && record_write == 1'(i)) begin
        record_class[i] <= next_class;
        record_slot[i] <= next_slot;
        record_start[i] <= desc_start[next_slot];
        record_end[i] <= desc_end[next_slot];
        record_stream[i] <= desc_stream[next_slot];
        record_pdu_length[i] <= desc_pdu_length[next_slot];
        record_freed[i] <= 1'b0;
      end else if (issue_last && send_record == 1'(i)) begin
        record_freed[i] <= 1'b1;
      end
    end
  end

  // Advance the read pipeline
  always_ff @(posedge clk_sched or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= issue;
    end
  end

  always_ff @(posedge clk_sched or negedge core_rst_aligned_n) begin
    if (!core_rst_aligned_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= m_valid & ~halt;
    end
  end

  always_ff @(posedge clk_sched) begin
    m_kind <= send_phase;
    m_record <= send_record;
    m_last <= issue_last;
    m_mod <= issue_last ? send_mod : 3'd0;
    r_kind <= m_kind;
    r_record <= m_record;
    r_last <= m_last;
    r_mod <= m_mod;
    read_q <= stg_read_data;
  end

  // Queue beats for the transmit FIFO
  always_ff @(posedge clk_sched or negedge core_rst_aligned_n) begin
    if (!core_rst_aligned_n) begin
      out_count <= 2'd0;
    end else if (halt) begin
      out_count <= 2'd0;
    end else begin
      out_count <= out_count + 2'(push) - 2'(pop);
    end
  end

  // Move data without regard to a flush, which empties the count anyway
  always_ff @(posedge clk_sched) begin
    for (int i = 0; i < 3; i++) begin
      if (r_valid && push_position == 2'(i)) begin
        out_data[i] <= push_data;
        out_sop[i] <= r_kind == HEADER0;
        out_eop[i] <= r_last;
        out_mod[i] <= r_mod;
      end else if (shift && i < 2) begin
        out_data[i] <= out_data[(i + 1) % 3];
        out_sop[i] <= out_sop[(i + 1) % 3];
        out_eop[i] <= out_eop[(i + 1) % 3];
        out_mod[i] <= out_mod[(i + 1) % 3];
      end
    end
  end

  assign txf_data = out_data[0];
  assign txf_sop = out_sop[0];
  assign txf_eop = out_eop[0];
  assign txf_mod = out_mod[0];

  // Run the clock while any work or refill is left
  // The output stage holds the gate open as well, although a record is always counted while it has a beat. The
  // record count clears at a core reset assertion, and the stage takes the aligned reset, so the gate cannot drop
  // the edge that shifts the beat just written to the FIFO.
  assign cg_sched_enable = seg_alloc | seg_enqueue | seg_refund | seg_drop | any_queued | next_valid |
                           (drr_state != SELECT) | send_valid | (record_count != 2'd0) |
                           aborting_q | ~(&full) | r_valid | (out_count != 2'd0);

endmodule
