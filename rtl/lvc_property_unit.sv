// Property unit
module lvc_property_unit (
  input  logic         clk,
  input  logic         rst,
  // configuration
  input  logic         cfg_enable,
  input  logic         cfg_kind,
  input  logic [4:0]   cfg_trigger_sel,
  input  logic [4:0]   cfg_discharge_sel,
  input  logic [4:0]   cfg_hold_sel,
  input  logic [4:0]   cfg_fairness_sel,
  input  logic [5:0]   cfg_alloc_offset,
  input  logic [5:0]   cfg_discharge_offset,
  input  logic [23:0]  cfg_bound,
  // beat
  input  logic         beat_valid,
  input  logic [511:0] beat_vector,
  input  logic [31:0]  beat_pred,
  input  logic [32:0]  beat_number,
  // control
  input  logic         clear,
  input  logic         drain,
  input  logic         hold,
  // tag memory
  output logic         tag_write_enable,
  output logic [6:0]   tag_write_address,
  output logic [63:0]  tag_write_data,
  output logic         tag_read_enable,
  output logic [6:0]   tag_read_address,
  input  logic [63:0]  tag_read_data,
  // age queue
  output logic         queue_write_enable,
  output logic [6:0]   queue_write_address,
  output logic [63:0]  queue_write_data,
  output logic         queue_read_enable,
  output logic [6:0]   queue_read_address,
  input  logic [63:0]  queue_read_data,
  // event flags
  output logic         evt_trigger,
  output logic         evt_discharge,
  output logic         evt_violation,
  output logic         evt_overdue,
  // violation lane
  output logic         viol_valid,
  output logic [2:0]   viol_kind,
  output logic [6:0]   viol_tag,
  output logic [32:0]  viol_beat,
  output logic [23:0]  viol_fairness,
  // beat lane
  output logic         lane_valid,
  output logic [2:0]   lane_kind,
  output logic [6:0]   lane_tag,
  output logic [32:0]  lane_beat,
  output logic [23:0]  lane_fairness,
  input  logic         lane_ready,
  // drops
  output logic         drop_duplicate,
  output logic         drop_overflow,
  // status
  output logic [23:0]  fairness_count,
  output logic         any_pending,
  output logic [2:0]   long_lived_count,
  output logic         drain_done
);

  localparam logic [2:0] KIND_UNTIL = 3'd1;
  localparam logic [2:0] KIND_OVERDUE = 3'd2;
  localparam logic [2:0] KIND_DUPLICATE = 3'd3;
  localparam logic [2:0] KIND_AGE_OVERFLOW = 3'd4;
  localparam logic [2:0] KIND_UNRESOLVED = 3'd5;

  // Select predicates and tags
  logic       checked;
  logic       trigger_bit;
  logic       discharge_bit;
  logic       hold_bit;
  logic       fairness_bit;
  logic [6:0] alloc_tag_in;
  logic [6:0] discharge_tag_in;

  assign checked = beat_valid & cfg_enable;
  assign trigger_bit = beat_pred[cfg_trigger_sel];
  assign discharge_bit = beat_pred[cfg_discharge_sel];
  assign hold_bit = beat_pred[cfg_hold_sel];
  assign fairness_bit = beat_pred[cfg_fairness_sel];
  assign alloc_tag_in = beat_vector[{cfg_alloc_offset, 3'b000} +: 7];
  assign discharge_tag_in = beat_vector[{cfg_discharge_offset, 3'b000} +: 7];

  // Register stage 5
  // A trigger discharged in its own beat is removed here, so stage 6 sees only triggers that
  // allocate or are duplicates.
  logic         s5_trigger;
  logic         s5_discharge;
  logic         s5_fairness;
  logic         s5_until;
  logic [6:0]   s5_alloc_tag;
  logic [6:0]   s5_discharge_tag;
  logic [127:0] s5_alloc_onehot;
  logic [127:0] s5_discharge_onehot;
  logic [32:0]  s5_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_trigger <= 1'b0;
      s5_discharge <= 1'b0;
      s5_fairness <= 1'b0;
      s5_until <= 1'b0;
    end else begin
      s5_trigger <= checked & trigger_bit & ~(discharge_bit & (alloc_tag_in == discharge_tag_in));
      s5_discharge <= checked & discharge_bit;
      s5_fairness <= checked & fairness_bit;
      s5_until <= checked & cfg_kind & ~hold_bit;
    end
  end

  always_ff @(posedge clk) begin
    s5_alloc_tag <= alloc_tag_in;
    s5_discharge_tag <= discharge_tag_in;
    s5_alloc_onehot <= 128'd1 << alloc_tag_in;
    s5_discharge_onehot <= 128'd1 << discharge_tag_in;
    s5_beat <= beat_number;
  end

  // Count fairness events and place the overdue window
  // An obligation is overdue when its stored fairness lies between the count plus one and
  // window_high (the count minus the effective bound minus one). The effective bound keeps an
  // obligation overdue once it has been: it follows the count up with every fairness event
  // and is cut back to the configured bound whenever that is lower, so a raised bound, or a
  // bound of 0xFFFFFF, takes no obligation out of the window. It reaches 0xFFFFFF only where
  // no obligation can be overdue, which switches the check off. An obligation becomes
  // overdue with the next fairness event when it equals threshold (the count minus the
  // effective bound), which holds only while the effective bound equals the configured one
  // (threshold_live). The window registers follow the count one cycle late after a clear,
  // while the flush hides every entry.
  logic [23:0] fairness;
  logic [23:0] fairness_plus_one;
  logic [23:0] threshold;
  logic        threshold_live;
  logic [23:0] window_high;
  logic        window_wrapped;
  logic [23:0] fairness_after;
  logic        restart;
  logic        bound_off;
  logic [23:0] bound_q;
  logic [23:0] effective;
  logic [23:0] effective_up;
  logic [23:0] effective_same;
  logic [23:0] effective_next;
  logic [23:0] effective_after;

  assign restart = rst | clear;
  assign fairness_after = s5_fairness ? fairness_plus_one : fairness;
  assign effective_up = &effective ? effective : effective + 24'd1;
  assign effective_same = (effective < cfg_bound) ? effective : cfg_bound;
  assign effective_next = (effective_up < cfg_bound) ? effective_up : cfg_bound;
  assign effective_after = s5_fairness ? effective_next : effective_same;
  assign window_wrapped = window_high < fairness_plus_one;

  always_ff @(posedge clk) begin
    fairness <= restart ? 24'd0 : fairness_after;
    fairness_plus_one <= restart ? 24'd1 : (s5_fairness ? fairness_plus_one + 24'd1 : fairness_plus_one);
    effective <= restart ? cfg_bound : effective_after;
    window_high <= s5_fairness ? fairness_plus_one + ~effective_next : fairness + ~effective_same;
    threshold <= s5_fairness ? fairness_plus_one - effective_next : fairness - effective_same;
    threshold_live <= restart | (effective_after == cfg_bound);
    bound_off <= restart ? &cfg_bound : &effective_after;
    bound_q <= cfg_bound;
  end
  // Flush after an until failure or a clear
  // The failing beat's own updates are written, and the state is read as empty in the next
  // cycle, which keeps the until check out of the pending-bit loop.
  logic flush;
  logic until_fail;

  always_ff @(posedge clk) begin
    flush <= restart | until_fail;
  end

  // Look up pending and queued bits
  logic [127:0] pending;
  logic [127:0] queued;
  logic [127:0] pending_now;
  logic [127:0] queued_now;
  logic [127:0] unqueue_onehot;
  logic         unqueue_valid;
  logic [6:0]   unqueue_tag;
  logic         discharge_pending;
  logic         alloc_pending;
  logic         discharge_queued;
  logic         others_pending;
  logic         retire;
  logic         duplicate;
  logic         allocate;

  assign unqueue_onehot = {128{unqueue_valid}} & (128'd1 << unqueue_tag);
  assign pending_now = pending & ~{128{flush}};
  assign queued_now = queued & ~{128{flush}} & ~unqueue_onehot;
  assign discharge_pending = |(pending_now & s5_discharge_onehot);
  assign alloc_pending = |(pending_now & s5_alloc_onehot);
  assign discharge_queued = |(queued_now & s5_discharge_onehot);
  assign others_pending = |(pending_now & ~s5_discharge_onehot);

  // Retire, allocate and check the until property
  assign retire = s5_discharge & discharge_pending;
  assign duplicate = s5_trigger & alloc_pending;
  assign allocate = s5_trigger & ~alloc_pending;
  assign until_fail = s5_until & (allocate | others_pending | (discharge_pending & ~s5_discharge));

  always_ff @(posedge clk) begin
    pending <= (pending_now & ~({128{s5_discharge}} & s5_discharge_onehot)) | ({128{s5_trigger}} & s5_alloc_onehot);
    queued <= (queued_now & ~({128{s5_discharge}} & s5_discharge_onehot)) | ({128{allocate}} & s5_alloc_onehot);
  end

  // Watch obligations and search slots
  logic [127:0] live_search;
  logic [6:0]   tail;
  logic         search_found;
  logic         search_several;
  logic [6:0]   search_index;
  logic [127:0] search_onehot;
  logic         retire_hit;
  logic         watch_overdue_valid;
  logic         watch_overflow_valid;
  logic [6:0]   watch_tag;
  logic [32:0]  watch_beat;
  logic [23:0]  watch_fairness;
  logic         watch_idle;
  logic [2:0]   watch_long_lived;
  logic         watch_stop;
  logic         lookup_valid;
  logic [6:0]   lookup_tag;
  logic         lookup_queued;
  logic [23:0]  lookup_low;
  logic [23:0]  lookup_high;
  logic         lookup_wrapped;
  logic         lookup_off;
  logic [6:0]   lookup_tail;
  logic         decide_valid;
  logic [6:0]   decide_tag;
  logic         decide_queued;
  logic         decide_owed;
  logic         decide_reused;
  logic [6:0]   decide_position;
  logic         decide_release;
  logic [6:0]   decide_slot;
  logic [23:0]  decide_fairness;
  logic [32:0]  decide_beat;
  logic         decide_now;
  logic         late;
  logic         walk_search;
  logic         walk_load;

  lvc_watchdog u_watchdog (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .hold              (hold),
    .stop              (watch_stop),
    .walk_load         (walk_load),
    .walk_pending      (pending_now),
    .walk_take         (walk_search & search_found),
    .bound_off         (bound_off),
    .window_low        (fairness_plus_one),
    .window_high       (window_high),
    .window_wrapped    (window_wrapped),
    .threshold         (threshold),
    .fairness_event    (s5_fairness & threshold_live & (cfg_bound == bound_q)),
    .allocate          (allocate),
    .allocate_tag      (s5_alloc_tag),
    .allocate_beat     (s5_beat),
    .allocate_fairness (fairness_after),
    .discharge         (s5_discharge),
    .discharge_tag     (s5_discharge_tag),
    .lookup_valid      (lookup_valid & lookup_queued & ~flush),
    .lookup_tag        (lookup_tag),
    .decide_valid      (decide_now & decide_queued),
    .decide_tag        (decide_tag),
    .decide_release    (decide_release),
    .decide_slot       (decide_slot),
    .decide_position   (decide_position),
    .late_overdue      (late),
    .live_search       (live_search),
    .tail              (tail),
    .search_found      (search_found),
    .search_several    (search_several),
    .search_index      (search_index),
    .search_onehot     (search_onehot),
    .queue_read_enable (queue_read_enable),
    .queue_read_address(queue_read_address),
    .queue_read_data   (queue_read_data),
    .overdue_valid     (watch_overdue_valid),
    .overflow_valid    (watch_overflow_valid),
    .record_tag        (watch_tag),
    .record_beat       (watch_beat),
    .record_fairness   (watch_fairness),
    .retire_hit        (retire_hit),
    .unqueue_valid     (unqueue_valid),
    .unqueue_tag       (unqueue_tag),
    .long_lived_count  (watch_long_lived),
    .idle              (watch_idle)
  );

  lvc_find_first u_search (
    .vector (live_search),
    .found  (search_found),
    .several(search_several),
    .index  (search_index),
    .onehot (search_onehot)
  );

  // Decide retirements from the tag memory word
  // A retired obligation that is not in the watchdog's entries may still hold a live slot or be
  // in flight, and it may already be overdue. Its word gives the slot to free and the stored
  // fairness, and an obligation overdue by the count before its retirement gets a late record.
  logic need_word;
  logic word_age;

  assign need_word = retire & (discharge_queued | retire_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      lookup_valid <= need_word;
      decide_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag <= s5_discharge_tag;
    lookup_queued <= discharge_queued;
    lookup_low <= fairness_plus_one;
    lookup_high <= window_high;
    lookup_wrapped <= window_wrapped;
    lookup_off <= bound_off;
    lookup_tail <= tail;
    decide_tag <= lookup_tag;
    decide_queued <= lookup_queued;
    decide_owed <= word_age & ~lookup_off;
    decide_beat <= tag_read_data[63:31];
    decide_fairness <= tag_read_data[30:7];
    decide_slot <= tag_read_data[6:0];
    decide_position <= allocate ? tag_read_data[6:0] - tail - 7'd1 : tag_read_data[6:0] - tail;
    decide_reused <= ((tag_read_data[6:0] - lookup_tail) < (tail - lookup_tail))
        | (allocate & (tag_read_data[6:0] == tail));
  end

  // Check the word against the window of the count before the retiring beat, and against the
  // check's state in that same cycle
  lvc_unit_overdue u_word_check (
    .stored  (tag_read_data[30:7]),
    .low     (lookup_low),
    .high    (lookup_high),
    .wrapped (lookup_wrapped),
    .overdue (word_age)
  );

  assign decide_now = decide_valid & ~flush;

  // Free the slot unless it was allocated again since the retirement
  // A copy dropped in stage 6 leaves its slot free at once, and the slot can be allocated in
  // that beat or the next, before the word arrives. An allocation in the cycle of the decision
  // wins over the release in the live bits.
  assign decide_release = decide_now & decide_queued & ~decide_reused;

  // Issue a late record even after a flush
  // The obligation was retired ahead of the until failure or clear of its beat, so the flush
  // must not take its record, which the interface owes to a discharge while waiting.
  assign late = decide_valid & decide_owed & ~hold;

  // Drain in tag order
  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_SETTLE,
    DRAIN_FIND,
    DRAIN_READ,
    DRAIN_EMIT,
    DRAIN_DONE
  } drain_state_t;

  drain_state_t drain_state;
  logic [6:0]   walk_tag;
  logic         quiet;
  logic         emit;

  assign quiet = ~(s5_trigger | s5_discharge | s5_fairness | s5_until) & ~lookup_valid & ~decide_valid & watch_idle;
  assign walk_search = drain_state == DRAIN_FIND;
  assign walk_load = (drain_state == DRAIN_SETTLE) & quiet;
  assign watch_stop = (drain_state != DRAIN_IDLE) & (drain_state != DRAIN_SETTLE);
  assign emit = (drain_state == DRAIN_EMIT) & lane_ready;

  always_ff @(posedge clk) begin
    if (restart) begin
      drain_state <= DRAIN_IDLE;
    end else begin
      case (drain_state)
        DRAIN_IDLE: if (drain) drain_state <= DRAIN_SETTLE;
        DRAIN_SETTLE: if (quiet) drain_state <= DRAIN_FIND;
        DRAIN_FIND: begin
          if (search_found) begin
            drain_state <= DRAIN_READ;
          end else begin
            drain_state <= DRAIN_DONE;
          end
        end
        DRAIN_READ: drain_state <= DRAIN_EMIT;
        DRAIN_EMIT: if (lane_ready) drain_state <= DRAIN_FIND;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_search) begin
      walk_tag <= search_index;
    end
  end

  assign drain_done = drain_state == DRAIN_DONE;

  // Drive the memory ports
  assign tag_write_enable = allocate;
  assign tag_write_address = s5_alloc_tag;
  assign tag_write_data = {s5_beat, fairness_after, tail};
  assign tag_read_enable = s5_discharge | (drain_state == DRAIN_READ);
  assign tag_read_address = (drain_state == DRAIN_READ) ? walk_tag : s5_discharge_tag;
  assign queue_write_enable = allocate;
  assign queue_write_address = tail;
  assign queue_write_data = {s5_alloc_tag, s5_beat, fairness_after};

  // Register events and records
  logic overdue_out;

  assign overdue_out = late | (watch_overdue_valid & ~until_fail);

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_trigger <= 1'b0;
      evt_discharge <= 1'b0;
      evt_violation <= 1'b0;
      evt_overdue <= 1'b0;
      viol_valid <= 1'b0;
      lane_valid <= 1'b0;
      drop_duplicate <= 1'b0;
      drop_overflow <= 1'b0;
    end else begin
      evt_trigger <= allocate;
      evt_discharge <= retire;
      evt_violation <= until_fail;
      evt_overdue <= overdue_out;
      viol_valid <= overdue_out | watch_overflow_valid;
      lane_valid <= until_fail | duplicate | emit;
      drop_duplicate <= until_fail & duplicate;
      drop_overflow <= watch_overflow_valid & overdue_out;
    end
  end

  always_ff @(posedge clk) begin
    viol_kind <= overdue_out ? KIND_OVERDUE : KIND_AGE_OVERFLOW;
    if (late) begin
      viol_tag <= decide_tag;
      viol_beat <= decide_beat;
      viol_fairness <= decide_fairness;
    end else begin
      viol_tag <= watch_tag;
      viol_beat <= watch_beat;
      viol_fairness <= watch_fairness;
    end
    if (until_fail) begin
      lane_kind <= KIND_UNTIL;
      lane_tag <= '0;
      lane_beat <= s5_beat;
      lane_fairness <= fairness_after;
    end else if (duplicate) begin
      lane_kind <= KIND_DUPLICATE;
      lane_tag <= s5_alloc_tag;
      lane_beat <= s5_beat;
      lane_fairness <= fairness_after;
    end else begin
      lane_kind <= KIND_UNRESOLVED;
      lane_tag <= walk_tag;
      lane_beat <= tag_read_data[63:31];
      lane_fairness <= tag_read_data[30:7];
    end
  end

  // Report status
  assign fairness_count = fairness;

  always_ff @(posedge clk) begin
    any_pending <= |pending_now;
    long_lived_count <= watch_long_lived;
  end

endmodule
