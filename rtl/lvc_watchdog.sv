// Property watchdog
module lvc_watchdog (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         hold,
  input  logic         stop,
  // drain walk over the pending bits
  input  logic         walk_load,
  input  logic [127:0] walk_pending,
  input  logic         walk_take,
  // fairness window
  input  logic         bound_off,
  input  logic [23:0]  window_low,
  input  logic [23:0]  window_high,
  input  logic         window_wrapped,
  input  logic [23:0]  threshold,
  input  logic         fairness_event,
  // beat in stage 6
  input  logic         allocate,
  input  logic [6:0]   allocate_tag,
  input  logic [32:0]  allocate_beat,
  input  logic [23:0]  allocate_fairness,
  input  logic         discharge,
  input  logic [6:0]   discharge_tag,
  // retirements of queued obligations waiting for their tag memory word
  input  logic         lookup_valid,
  input  logic [6:0]   lookup_tag,
  input  logic         decide_valid,
  input  logic [6:0]   decide_tag,
  input  logic         decide_release,
  input  logic [6:0]   decide_slot,
  input  logic [6:0]   decide_position,
  input  logic         late_overdue,
  // slot search, in positions counted from the tail
  output logic [127:0] live_search,
  output logic [6:0]   tail,
  input  logic         search_found,
  input  logic         search_several,
  input  logic [6:0]   search_index,
  input  logic [127:0] search_onehot,
  // age queue read port
  output logic         queue_read_enable,
  output logic [6:0]   queue_read_address,
  input  logic [63:0]  queue_read_data,
  // record, overdue ahead of age overflow
  output logic         overdue_valid,
  output logic         overflow_valid,
  output logic [6:0]   record_tag,
  output logic [32:0]  record_beat,
  output logic [23:0]  record_fairness,
  // status
  output logic         retire_hit,
  output logic         unqueue_valid,
  output logic [6:0]   unqueue_tag,
  output logic [2:0]   long_lived_count,
  output logic         idle
);

  localparam int ENTRIES = 8;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  // Hold the watched entries
  // An entry is a copy of a queued slot, or detached from the queue when the slot was
  // overwritten. Detached entries that are not owed are the long-lived obligations.
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_detached;
  logic [ENTRIES-1:0] entry_owed;
  logic [6:0]         entry_tag [ENTRIES];
  logic [6:0]         entry_slot [ENTRIES];
  logic [32:0]        entry_beat [ENTRIES];
  logic [23:0]        entry_fairness [ENTRIES];
  logic [PAIRS-1:0]   order;
  logic [ENTRIES-1:0] valid_now;

  assign valid_now = entry_valid & ~{ENTRIES{flush}};

  // Expand insertion order
  logic [ENTRIES-1:0] older_than [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (other < entry) begin
          older_than[entry][other] = order[pair_index(other, entry)];
        end else if (other > entry) begin
          older_than[entry][other] = ~order[pair_index(entry, other)];
        end else begin
          older_than[entry][other] = 1'b0;
        end
      end
    end
  end

  // Track live slots, queued and not yet fetched
  // Bit i stands for slot tail + i, so bit 0 is the oldest slot and a plain find-first gives
  // allocation order. The vector shifts down by one with every allocation.
  // A released slot is cleared at the end of the cycle, so the search may still select it in
  // that cycle. That fetch is killed one cycle later from a copy of the released slot.
  logic [127:0] live;
  logic [127:0] live_now;
  logic [127:0] decide_onehot;
  logic         fetch_valid;
  logic         released;
  logic [6:0]   released_slot;

  assign live_now = live & ~{128{flush}};
  assign decide_onehot = {128{decide_release}} & (128'd1 << decide_position);
  assign live_search = live_now;

  always_ff @(posedge clk) begin
    released <= decide_release;
    released_slot <= decide_slot;
  end

  // Find free entries
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] free_second;
  logic [3:0]         free_count;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_first[entry] = ~valid_now[entry] & ~|(~valid_now & ((ENTRIES'(1) << entry) - ENTRIES'(1)));
      free_second[entry] = ~valid_now[entry] & ~free_first[entry]
          & ~|(~valid_now & ~free_first & ((ENTRIES'(1) << entry) - ENTRIES'(1)));
      free_count = free_count + {3'b000, ~valid_now[entry]};
    end
  end

  // Fetch from the age queue
  logic [6:0] fetch_base;
  logic [6:0] fetch_index;
  logic [6:0] fetch_slot;
  logic       arrive_valid;
  logic [6:0] arrive_slot;
  logic [1:0] in_flight;
  logic       fetch_go;

  assign in_flight = ({1'b0, fetch_valid} + {1'b0, arrive_valid}) & ~{2{flush}};
  assign fetch_go = search_found & ~hold & ~stop & (free_count > {2'b00, in_flight});
  assign fetch_slot = fetch_base + fetch_index;
  assign queue_read_enable = fetch_valid;
  assign queue_read_address = fetch_slot;

  // The hold applies to a fetch a cycle before its word arrives, so that the macro's read data
  // meets no test control on its way into the entries. A word that arrives in the first cycle
  // of a BIST is hidden by the flush of the BIST entry in the next cycle.
  always_ff @(posedge clk) begin
    fetch_valid <= fetch_go;
    fetch_base <= tail;
    fetch_index <= search_index;
    arrive_valid <= fetch_valid & ~flush & ~hold & ~(decide_release & (fetch_slot == decide_slot))
        & ~(released & (fetch_slot == released_slot));
    arrive_slot <= fetch_slot;
  end

  // Accept an arriving word
  // A word whose tag is being retired is dropped here, because its retirement was decided
  // without this copy and may already have produced its record.
  logic [6:0]  arrive_tag;
  logic [32:0] arrive_beat;
  logic [23:0] arrive_fairness;
  logic        arrive_keep;

  assign arrive_tag = queue_read_data[63:57];
  assign arrive_beat = queue_read_data[56:24];
  assign arrive_fairness = queue_read_data[23:0];
  assign arrive_keep = arrive_valid & ~flush
      & ~(discharge & (arrive_tag == discharge_tag))
      & ~(lookup_valid & (arrive_tag == lookup_tag))
      & ~(decide_valid & (arrive_tag == decide_tag));

  // Append a new allocation directly
  // This is allowed while older words are still in flight, with room kept for them. Each fetch
  // stage keeps a mask of the entries appended since its slot was selected, and its word is
  // ordered ahead of them on arrival.
  // An arriving word is written to the first free entry whether or not it is kept, so that
  // only the valid bit waits for the checks on the read data.
  logic               direct;
  logic               arrive_now;
  logic [ENTRIES-1:0] arrive_onehot;
  logic [ENTRIES-1:0] direct_onehot;
  logic [ENTRIES-1:0] insert_onehot;
  logic [ENTRIES-1:0] fetch_mask;
  logic [ENTRIES-1:0] arrive_mask;

  // Whether live slots remain is registered one cycle ahead. It counts the bits left after this
  // cycle's selection and a new live allocation, and ignores a release, so it is never low while
  // a live slot remains.
  logic live_left;

  always_ff @(posedge clk) begin
    live_left <= (fetch_go ? search_several : search_found) | (allocate & ~direct);
  end

  assign arrive_now = arrive_valid & ~flush;
  assign direct = allocate & ~(live_left & ~flush) & (free_count > {2'b00, in_flight});
  assign arrive_onehot = {ENTRIES{arrive_now}} & free_first;
  assign direct_onehot = {ENTRIES{direct}} & (arrive_now ? free_second : free_first);
  assign insert_onehot = arrive_onehot | direct_onehot;

  always_ff @(posedge clk) begin
    fetch_mask <= direct_onehot;
    arrive_mask <= (fetch_mask | direct_onehot) & ~arrive_onehot;
  end

  // Check arrivals and scrub entries against the bound
  // An arriving word is checked in its arrival cycle, straight from the read data. Otherwise one
  // entry is checked again each cycle, so a bound written while obligations are watched takes
  // effect within eight cycles.
  logic               check_valid;
  logic [ENTRIES-1:0] check_entry;
  logic [23:0]        check_fairness;
  logic               arrive_age;
  logic               check_age;
  logic               arrive_owed;
  logic               scrub_overdue;
  logic [ENTRIES-1:0] scrub_hit;
  logic [2:0]         scrub_pointer;
  logic [ENTRIES-1:0] scrub_onehot;

  lvc_unit_overdue u_arrive_check (
    .stored  (arrive_fairness),
    .low     (window_low),
    .high    (window_high),
    .wrapped (window_wrapped),
    .overdue (arrive_age)
  );

  lvc_unit_overdue u_scrub_check (
    .stored  (check_fairness),
    .low     (window_low),
    .high    (window_high),
    .wrapped (window_wrapped),
    .overdue (check_age)
  );

  assign arrive_owed = ~bound_off & (arrive_age | (fairness_event & (arrive_fairness == threshold)));
  assign scrub_overdue = check_valid & check_age & ~bound_off;
  assign scrub_hit = {ENTRIES{scrub_overdue}} & check_entry;
  assign scrub_onehot = ENTRIES'(1) << scrub_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pointer <= '0;
    end else begin
      scrub_pointer <= scrub_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    check_valid <= |(valid_now & scrub_onehot);
    check_entry <= scrub_onehot;
    check_fairness <= entry_fairness[scrub_pointer];
  end

  // Compare with the fairness count
  // threshold is the count minus the bound, so an entry equal to it becomes overdue with the
  // fairness event of this beat.
  logic [ENTRIES-1:0] crossed;
  logic [ENTRIES-1:0] due;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] copy;
  logic [ENTRIES-1:0] at_tail;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      crossed[entry] = ~bound_off & fairness_event & (entry_fairness[entry] == threshold);
      due[entry] = entry_owed[entry] | crossed[entry];
      match[entry] = valid_now[entry] & discharge & (entry_tag[entry] == discharge_tag);
      ready[entry] = valid_now[entry] & ~match[entry];
      copy[entry] = valid_now[entry] & ~entry_detached[entry];
      at_tail[entry] = entry_slot[entry] == tail;
    end
  end

  assign retire_hit = |match;

  // Select the oldest ready entry and the oldest copy
  logic [ENTRIES-1:0] oldest_ready;
  logic [ENTRIES-1:0] oldest_copy;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_ready[entry] = ready[entry] & ~|(ready & older_than[entry]);
      oldest_copy[entry] = copy[entry] & ~|(copy & older_than[entry]);
    end
  end

  // Handle the wrap onto the oldest copy
  logic [3:0] in_use;
  logic       room;
  logic       wrap;
  logic       wrap_owed;
  logic       overflow;
  logic       keep;

  always_comb begin
    in_use = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      in_use = in_use + {3'b000, valid_now[entry] & entry_detached[entry] & ~entry_owed[entry] & ~match[entry]};
    end
  end

  assign room = in_use < 4'd4;
  assign wrap = allocate & |(oldest_copy & at_tail & ~match);
  assign wrap_owed = |(oldest_copy & entry_owed);
  assign overflow = wrap & ~wrap_owed & ~room;
  assign keep = wrap & ~overflow;

  // Issue one overdue record a cycle
  // An entry that overflows in this beat is no longer watched, so its own overdue record is
  // withheld.
  logic candidate;
  logic issue;
  logic issue_copy;

  assign candidate = |(oldest_ready & due);
  assign issue = candidate & ~late_overdue & ~hold & ~stop & ~(overflow & |(oldest_ready & oldest_copy));
  assign issue_copy = issue & |(oldest_ready & ~entry_detached);

  // Select the record
  // An age overflow that meets an overdue record is dropped, so one selection serves both.
  logic [ENTRIES-1:0] record_entry;
  logic [6:0]         copy_tag;
  logic [6:0]         ready_tag;

  assign record_entry = candidate ? oldest_ready : oldest_copy;

  always_comb begin
    record_tag = '0;
    record_beat = '0;
    record_fairness = '0;
    copy_tag = '0;
    ready_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (record_entry[entry]) begin
        record_tag = record_tag | entry_tag[entry];
        record_beat = record_beat | entry_beat[entry];
        record_fairness = record_fairness | entry_fairness[entry];
      end
      if (oldest_copy[entry]) begin
        copy_tag = copy_tag | entry_tag[entry];
      end
      if (oldest_ready[entry]) begin
        ready_tag = ready_tag | entry_tag[entry];
      end
    end
  end

  assign overdue_valid = issue;
  assign overflow_valid = overflow;

  // Clear the queued bit one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      unqueue_valid <= 1'b0;
    end else begin
      unqueue_valid <= wrap | issue_copy;
    end
  end

  always_ff @(posedge clk) begin
    unqueue_tag <= wrap ? copy_tag : ready_tag;
  end

  // Update entry flags
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_valid[entry] <= (valid_now[entry] & ~match[entry] & ~(issue & oldest_ready[entry])
          & ~(overflow & oldest_copy[entry])) | direct_onehot[entry] | (arrive_onehot[entry] & arrive_keep);
      if (insert_onehot[entry]) begin
        entry_detached[entry] <= 1'b0;
        entry_owed[entry] <= arrive_onehot[entry] & arrive_owed;
      end else begin
        entry_detached[entry] <= entry_detached[entry] | (keep & oldest_copy[entry]);
        entry_owed[entry] <= entry_owed[entry] | crossed[entry] | scrub_hit[entry];
      end
    end
  end

  // Write entry fields
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (direct_onehot[entry]) begin
        entry_tag[entry] <= allocate_tag;
        entry_slot[entry] <= tail;
        entry_beat[entry] <= allocate_beat;
        entry_fairness[entry] <= allocate_fairness;
      end else if (arrive_onehot[entry]) begin
        entry_tag[entry] <= arrive_tag;
        entry_slot[entry] <= arrive_slot;
        entry_beat[entry] <= arrive_beat;
        entry_fairness[entry] <= arrive_fairness;
      end
    end
  end

  // Record allocation order
  always_ff @(posedge clk) begin
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = 0; second < ENTRIES; second++) begin
        if (second > first) begin
          if (direct_onehot[second]) begin
            order[pair_index(first, second)] <= 1'b1;
          end else if (direct_onehot[first]) begin
            order[pair_index(first, second)] <= 1'b0;
          end else if (arrive_onehot[second]) begin
            order[pair_index(first, second)] <= ~arrive_mask[first];
          end else if (arrive_onehot[first]) begin
            order[pair_index(first, second)] <= arrive_mask[second];
          end
        end
      end
    end
  end

  // Advance the tail and update live slots
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else if (allocate) begin
      tail <= tail + 7'd1;
    end
  end

  logic [127:0] live_kept;

  assign live_kept = live_now & ~({128{fetch_go | walk_take}} & search_onehot) & ~decide_onehot;

  // Load the pending bits for the drain walk
  // The walk reuses the live bits, since the watchdog stays stopped until the next clear.
  always_ff @(posedge clk) begin
    if (walk_load) begin
      live <= walk_pending;
    end else if (allocate) begin
      live <= {~direct, live_kept[127:1]};
    end else begin
      live <= live_kept;
    end
  end

  // Report status
  always_comb begin
    long_lived_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      long_lived_count = long_lived_count + {2'b00, valid_now[entry] & entry_detached[entry] & ~entry_owed[entry]};
    end
  end

  assign idle = ~fetch_valid & ~arrive_valid & ~|(valid_now & entry_owed)
      & ((|valid_now) | ~(|live_now));

endmodule
