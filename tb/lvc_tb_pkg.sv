// Crenelo-LVC testbench reference model
package lvc_tb_pkg;

  // Sizes
  localparam int PROPS = 32;
  localparam int SLICES = 8;
  localparam int TAGS = 128;
  localparam int SLOTS = 128;
  localparam int LONG_LIVED = 4;
  localparam bit [23:0] BOUND_OFF = 24'hFFFFFF;

  // Record kinds
  localparam int KIND_UNTIL = 1;
  localparam int KIND_OVERDUE = 2;
  localparam int KIND_DUPLICATE = 3;
  localparam int KIND_OVERFLOW = 4;
  localparam int KIND_UNRESOLVED = 5;

  // Top registers
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0001;
  localparam bit [15:0] ADDR_COMMAND = 16'h0002;
  localparam bit [15:0] ADDR_STATUS = 16'h0003;
  localparam bit [15:0] ADDR_STOP_MASK = 16'h0004;
  localparam bit [15:0] ADDR_RSTAT = 16'h0008;
  localparam bit [15:0] ADDR_PRED = 16'h0020;
  localparam bit [15:0] ADDR_COUNTERS = 16'h0040;
  localparam bit [15:0] ADDR_SNAP = 16'h0050;
  localparam bit [15:0] ADDR_SLICE = 16'h1000;
  localparam bit [15:0] ADDR_BROADCAST = 16'h1800;
  localparam bit [31:0] ID_VALUE = 32'h4C564301;

  // Counter indices, in register order
  localparam int CNT_TRIGGERS = 0;
  localparam int CNT_DISCHARGES = 1;
  localparam int CNT_VIOLATIONS = 2;
  localparam int CNT_BEATS = 3;
  localparam int CNT_NOT_CHECKED = 4;

  // COMMAND bits
  localparam bit [31:0] CMD_CLEAR_STOP = 32'h01;
  localparam bit [31:0] CMD_DRAIN = 32'h02;
  localparam bit [31:0] CMD_CLEAR_RUN = 32'h04;
  localparam bit [31:0] CMD_BIST_START = 32'h08;
  localparam bit [31:0] CMD_SNAPSHOT = 32'h10;

  // STATUS bits
  localparam int ST_STOP = 0;
  localparam int ST_DRAIN_ACTIVE = 1;
  localparam int ST_DRAIN_DONE = 2;
  localparam int ST_BIST_ACTIVE = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_PASS = 5;
  localparam int ST_BIST_REFUSED = 6;

  // One March C- pass of 10 operations on each of 128 addresses, one a cycle
  localparam int MARCH_PASS_CYCLES = 1280;

  // Slice local registers
  localparam bit [7:0] LOC_UNIT_CTRL = 8'h00;
  localparam bit [7:0] LOC_UNIT_TAGS = 8'h01;
  localparam bit [7:0] LOC_UNIT_BOUND = 8'h02;
  localparam bit [7:0] LOC_UNIT_FAIR = 8'h03;
  localparam bit [7:0] LOC_UNIT_STATUS = 8'h04;
  localparam bit [7:0] LOC_DROP = 8'h20;
  localparam bit [7:0] LOC_SLICE_STATUS = 8'h28;
  localparam bit [7:0] LOC_BEAT_LO = 8'h2A;
  localparam bit [7:0] LOC_BEAT_HI = 8'h2B;
  localparam bit [7:0] LOC_BIST_RESULT = 8'h30;

  localparam bit [31:0] MASK_UNIT_CTRL = 32'h00FF_FFF3;
  localparam bit [31:0] MASK_UNIT_TAGS = 32'h0000_3F3F;
  localparam bit [31:0] MASK_UNIT_BOUND = 32'h00FF_FFFF;

  // Half period of reg_clk in ns
  localparam real REG_HALF_PERIOD = 2.0;

  // Cycles from a beat at the pins to stop_req
  localparam int UNTIL_LATENCY = 8;
  localparam int OVERDUE_LATENCY_MIN = 8;
  localparam int OVERDUE_LATENCY_MAX = 10;

  // Directed predicates: predicate k is true when bit 16k+15 of the vector is set
  localparam int P_TRIG = 24;
  localparam int P_DIS = 25;
  localparam int P_HOLD = 26;
  localparam int P_FAIR = 27;
  localparam int P_TRUE = 28;

  // Predicates of the random runs
  localparam int RANDOM_PREDICATES = 8;

  // Window after a clear in which a waiting OVERDUE record may be lost
  localparam int CLEAR_LOSS_CYCLES = 140;

  // Address helpers
  function automatic bit [15:0] slice_address(int slice, bit [7:0] local_address);
    return ADDR_SLICE + 16'(slice) * 16'h100 + 16'(local_address);
  endfunction

  function automatic bit [15:0] unit_address(int prop, bit [7:0] register);
    return slice_address(prop / 4, 8'(8 * (prop % 4)) + register);
  endfunction

  function automatic bit [15:0] broadcast_address(bit [7:0] local_address);
    return ADDR_BROADCAST + 16'(local_address);
  endfunction

  function automatic bit [31:0] unit_ctrl_value(bit enable, bit until_kind, int trigger, int discharge,
                                                int hold, int fairness);
    return 32'(enable) | (32'(until_kind) << 1) | (32'(trigger & 31) << 4) | (32'(discharge & 31) << 9)
           | (32'(hold & 31) << 14) | (32'(fairness & 31) << 19);
  endfunction

  function automatic bit [31:0] unit_tags_value(int alloc_offset, int discharge_offset);
    return 32'(alloc_offset & 63) | (32'(discharge_offset & 63) << 8);
  endfunction

  // Pseudo-random numbers (xorshift64*), independent of $urandom
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'(seed) * 32'h85EBCA6B, 32'(seed)};
    if (random_state == 0)
      random_state = 64'h1;
    repeat (8) void'(random64());
  endfunction

  function automatic int random_below(int n);
    if (n <= 1)
      return 0;
    return int'(random64() % 64'(n));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [511:0] random_vector();
    bit [511:0] vector;
    for (int i = 0; i < 8; i++)
      vector[64*i +: 64] = random64();
    return vector;
  endfunction

  // Record packing
  function automatic bit [71:0] make_record(int kind, int prop, int tag, bit [32:0] beat,
                                            bit [23:0] fairness);
    return {3'(kind), 5'(prop), 7'(tag), beat, fairness};
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_UNTIL: return "UNTIL";
      KIND_OVERDUE: return "OVERDUE";
      KIND_DUPLICATE: return "DUPLICATE";
      KIND_OVERFLOW: return "AGE_OVERFLOW";
      KIND_UNRESOLVED: return "UNRESOLVED";
      default: return $sformatf("kind%0d", kind);
    endcase
  endfunction

  function automatic string record_text(bit [71:0] record);
    return $sformatf("%s property %0d tag 0x%02h beat 0x%09h fairness 0x%06h",
                     kind_name(int'(record[71:69])), record[68:64], record[63:57], record[56:24],
                     record[23:0]);
  endfunction

  // A cause of stop_req: it rises at an edge in [first, last] unless already high
  typedef struct {
    int first;
    int last;
    int beat_cycle;
    bit certain;
  } stop_cause_t;

  typedef struct {
    bit [71:0] record;
    int prop;
    int cycle;
    bit waiting;
  } overdue_note_t;

  // Property semantics of the interface document, one beat at a time
  class lvc_model;

    // Configuration mirror
    bit unit_enable[PROPS];
    bit unit_until[PROPS];
    bit [4:0] trigger_sel[PROPS];
    bit [4:0] discharge_sel[PROPS];
    bit [4:0] hold_sel[PROPS];
    bit [4:0] fairness_sel[PROPS];
    bit [5:0] alloc_offset[PROPS];
    bit [5:0] discharge_offset[PROPS];
    bit [23:0] bound[PROPS];
    bit bound_changed[PROPS];
    int now_cycle;
    bit [31:0] unit_ctrl_raw[PROPS];
    bit [31:0] unit_tags_raw[PROPS];
    bit [15:0] pred_mask[32];
    bit [15:0] pred_value[32];
    bit stop_enable;
    bit [31:0] stop_mask;
    bit [32:0] beat_number[SLICES];
    bit [15:0] counter_high[5];

    // Checking state: 0 while draining, drained or in BIST
    bit checking;
    bit units_suspended;

    // Unit state
    bit pending[PROPS][TAGS];
    bit [32:0] start_beat[PROPS][TAGS];
    bit [23:0] stored_fairness[PROPS][TAGS];
    byte watch[PROPS][TAGS];
    byte slot_of[PROPS][TAGS];
    int slot_tag[PROPS][SLOTS];
    int tail[PROPS];
    int long_lived[PROPS];
    int pending_count[PROPS];
    int watched_count[PROPS];
    bit [23:0] fairness[PROPS];
    int overdue_last[PROPS];

    // Records made and received
    int expected[bit [71:0]];
    int optional[bit [71:0]];
    int received[bit [71:0]];
    overdue_note_t recent_overdue[$];
    int made_count[8] = '{default: 0};

    // Statistic counters since rst_n
    longint triggers;
    longint discharges;
    longint violations;
    longint violations_optional;
    longint beats;
    longint beats_uncertain;
    longint not_checked;

    // Stop request expectation
    stop_cause_t causes[$];
    int clear_request;
    int clear_acknowledge;
    bit clear_open;
    bit stop_unknown;
    int high_from;
    int low_until;

    function new();
      reset_domain(0);
      clear_request = -1000000;
      clear_acknowledge = -1000000;
      clear_open = 0;
      high_from = 32'h7FFF_FFFF;
      low_until = 32'h7FFF_FFFF;
    endfunction

    // Reset of the clk domain: configuration, units, counters; records in flight become optional
    function void reset_domain(int cycle);
      for (int p = 0; p < PROPS; p++) begin
        unit_enable[p] = 0;
        unit_until[p] = 0;
        trigger_sel[p] = 0;
        discharge_sel[p] = 0;
        hold_sel[p] = 0;
        fairness_sel[p] = 0;
        alloc_offset[p] = 0;
        discharge_offset[p] = 0;
        bound[p] = BOUND_OFF;
        bound_changed[p] = 0;
        unit_ctrl_raw[p] = 0;
        unit_tags_raw[p] = 0;
      end
      for (int k = 0; k < 32; k++) begin
        pred_mask[k] = 0;
        pred_value[k] = 0;
      end
      stop_enable = 0;
      stop_mask = 32'hFFFF_FFFF;
      foreach (counter_high[i])
        counter_high[i] = 0;
      for (int s = 0; s < SLICES; s++)
        beat_number[s] = 0;
      checking = 1;
      units_suspended = 0;
      for (int p = 0; p < PROPS; p++) begin
        clear_unit(p, cycle, 0);
        fairness[p] = 0;
        overdue_last[p] = -1000000;
      end
      foreach (expected[record]) begin
        if (optional.exists(record))
          optional[record] += expected[record];
        else
          optional[record] = expected[record];
      end
      expected.delete();
      recent_overdue.delete();
      triggers = 0;
      discharges = 0;
      violations = 0;
      violations_optional = 0;
      beats = 0;
      beats_uncertain = 0;
      not_checked = 0;
      causes.delete();
      high_from = 32'h7FFF_FFFF;
      low_until = 32'h7FFF_FFFF;
    endfunction

    // Register writes as seen by the configuration
    function void write_register(bit [15:0] address, bit [31:0] data);
      if (address == ADDR_CONTROL)
        stop_enable = data[0];
      else if (address == ADDR_STOP_MASK)
        stop_mask = data;
      else if (address >= ADDR_PRED && address < ADDR_PRED + 32) begin
        pred_mask[address - ADDR_PRED] = data[15:0];
        pred_value[address - ADDR_PRED] = data[31:16];
      end
      else if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 10) begin
        if (address[0])
          counter_high[(address - ADDR_COUNTERS) / 2] = data[15:0];
        else
          preset_counter((address - ADDR_COUNTERS) / 2, {counter_high[(address - ADDR_COUNTERS) / 2], data});
      end
      else if (address >= ADDR_SLICE && address < ADDR_BROADCAST)
        write_slice(int'((address - ADDR_SLICE) >> 8), address[7:0], data);
      else if (address >= ADDR_BROADCAST && address < ADDR_BROADCAST + 16'h100) begin
        for (int s = 0; s < SLICES; s++)
          write_slice(s, address[7:0], data);
      end
    endfunction

    // A write of _HI then _LO loads a counter
    function void preset_counter(int index, bit [47:0] value);
      case (index)
        0: triggers = longint'(value);
        1: discharges = longint'(value);
        2: begin
          violations = longint'(value);
          violations_optional = 0;
        end
        3: begin
          beats = longint'(value);
          beats_uncertain = 0;
        end
        default: not_checked = longint'(value);
      endcase
    endfunction

    function void write_slice(int slice, bit [7:0] local_address, bit [31:0] data);
      int prop;
      if (local_address < 8'h20) begin
        prop = 4 * slice + int'(local_address >> 3);
        case (local_address[2:0])
          3'd0: begin
            unit_ctrl_raw[prop] = data & MASK_UNIT_CTRL;
            unit_enable[prop] = data[0];
            unit_until[prop] = data[1];
            trigger_sel[prop] = data[8:4];
            discharge_sel[prop] = data[13:9];
            hold_sel[prop] = data[18:14];
            fairness_sel[prop] = data[23:19];
          end
          3'd1: begin
            unit_tags_raw[prop] = data & MASK_UNIT_TAGS;
            alloc_offset[prop] = data[5:0];
            discharge_offset[prop] = data[13:8];
          end
          3'd2: begin
            // A new bound applies to the obligations already watched, before the next beat
            bound[prop] = data[23:0];
            bound_changed[prop] = 1;
            if (bound[prop] != BOUND_OFF && watched_count[prop] != 0)
              overdue_check(prop, fairness[prop], now_cycle);
            bound_changed[prop] = 0;
          end
          default: ;
        endcase
      end
      else if (local_address == LOC_BEAT_LO)
        beat_number[slice][31:0] = data;
      else if (local_address == LOC_BEAT_HI)
        beat_number[slice][32] = data[0];
    endfunction

    // Expected read value of a register whose value the model knows
    function bit read_value(bit [15:0] address, output bit [31:0] value);
      int slice;
      int prop;
      bit [7:0] local_address;
      value = 0;
      if (address == ADDR_ID) begin
        value = ID_VALUE;
        return 1;
      end
      if (address == ADDR_CONTROL) begin
        value = 32'(stop_enable);
        return 1;
      end
      if (address == ADDR_COMMAND)
        return 1;
      if (address == ADDR_STOP_MASK) begin
        value = stop_mask;
        return 1;
      end
      if (address >= ADDR_PRED && address < ADDR_PRED + 32) begin
        value = {pred_value[address - ADDR_PRED], pred_mask[address - ADDR_PRED]};
        return 1;
      end
      if (address >= ADDR_BROADCAST && address < ADDR_BROADCAST + 16'h100)
        return 1;
      if (address < ADDR_SLICE || address >= ADDR_BROADCAST)
        return 0;
      slice = int'((address - ADDR_SLICE) >> 8);
      local_address = address[7:0];
      if (local_address < 8'h20) begin
        prop = 4 * slice + int'(local_address >> 3);
        case (local_address[2:0])
          3'd0: value = unit_ctrl_raw[prop];
          3'd1: value = unit_tags_raw[prop];
          3'd2: value = 32'(bound[prop]);
          3'd3: value = 32'(fairness[prop]);
          3'd4: value = 32'(pending_count[prop] != 0) | (32'(long_lived[prop]) << 1);
          default: value = 0;
        endcase
        return 1;
      end
      if (local_address == LOC_BEAT_LO) begin
        value = beat_number[slice][31:0];
        return 1;
      end
      if (local_address == LOC_BEAT_HI) begin
        value = 32'(beat_number[slice][32]);
        return 1;
      end
      return 0;
    endfunction

    function bit predicate(bit [511:0] vector, int k);
      return (vector[16*k +: 16] & pred_mask[k]) == (pred_value[k] & pred_mask[k]);
    endfunction

    // One beat at the pins, sampled at edge sample_cycle
    function void beat(bit [511:0] vector, int sample_cycle);
      bit predicates[32];
      beats++;
      if (!checking) begin
        not_checked++;
        return;
      end
      for (int k = 0; k < 32; k++)
        predicates[k] = predicate(vector, k);
      if (!units_suspended) begin
        for (int p = 0; p < PROPS; p++) begin
          if (unit_enable[p])
            unit_beat(p, predicates, vector, beat_number[p / 4], sample_cycle);
        end
      end
      for (int s = 0; s < SLICES; s++)
        beat_number[s] = beat_number[s] + 1;
    endfunction

    function void unit_beat(int p, bit predicates[32], bit [511:0] vector, bit [32:0] number,
                            int cycle);
      bit trigger;
      bit discharge;
      bit hold;
      bit fairness_event;
      int alloc_tag;
      int discharge_tag;
      bit [23:0] next_fairness;
      trigger = predicates[trigger_sel[p]];
      discharge = predicates[discharge_sel[p]];
      hold = predicates[hold_sel[p]];
      fairness_event = predicates[fairness_sel[p]];
      alloc_tag = int'(vector[8*alloc_offset[p] +: 7]);
      discharge_tag = int'(vector[8*discharge_offset[p] +: 7]);
      next_fairness = fairness[p] + 24'(fairness_event);

      // Retirement
      if (discharge && pending[p][discharge_tag]) begin
        retire(p, discharge_tag);
        discharges++;
      end

      // Allocation
      if (trigger) begin
        if (discharge && alloc_tag == discharge_tag)
          ;
        else if (pending[p][alloc_tag])
          add_record(KIND_DUPLICATE, p, alloc_tag, number, next_fairness, 0);
        else begin
          allocate(p, alloc_tag, number, next_fairness);
          triggers++;
        end
      end

      // Until check
      if (unit_until[p] && !hold && pending_count[p] != 0) begin
        add_record(KIND_UNTIL, p, 0, number, next_fairness, 0);
        violations++;
        add_cause(p, cycle, cycle + UNTIL_LATENCY, cycle + UNTIL_LATENCY, 1);
        clear_unit(p, cycle, 1);
      end

      // Overdue check
      if (bound[p] != BOUND_OFF && watched_count[p] != 0 && fairness_event)
        overdue_check(p, next_fairness, cycle);
      fairness[p] = next_fairness;
    endfunction

    function void retire(int p, int tag);
      unwatch(p, tag);
      pending[p][tag] = 0;
      pending_count[p]--;
    endfunction

    function void unwatch(int p, int tag);
      if (watch[p][tag] == 1)
        slot_tag[p][slot_of[p][tag]] = -1;
      else if (watch[p][tag] == 2)
        long_lived[p]--;
      if (watch[p][tag] != 0)
        watched_count[p]--;
      watch[p][tag] = 0;
    endfunction

    function void allocate(int p, int tag, bit [32:0] number, bit [23:0] fairness_value);
      int slot;
      int old;
      slot = tail[p];
      old = slot_tag[p][slot];
      if (old >= 0) begin
        if (long_lived[p] < LONG_LIVED) begin
          watch[p][old] = 2;
          long_lived[p]++;
        end
        else begin
          add_record(KIND_OVERFLOW, p, old, start_beat[p][old], stored_fairness[p][old], 0);
          watch[p][old] = 0;
          watched_count[p]--;
        end
        slot_tag[p][slot] = -1;
      end
      pending[p][tag] = 1;
      pending_count[p]++;
      start_beat[p][tag] = number;
      stored_fairness[p][tag] = fairness_value;
      watch[p][tag] = 1;
      watched_count[p]++;
      slot_of[p][tag] = byte'(slot);
      slot_tag[p][slot] = tag;
      tail[p] = (slot + 1) % SLOTS;
    endfunction

    // Long-lived obligations first, then the queue from its oldest slot
    function void overdue_check(int p, bit [23:0] fairness_value, int cycle);
      int slot;
      int tag;
      for (int t = 0; t < TAGS; t++) begin
        if (watch[p][t] == 2 && 24'(fairness_value - stored_fairness[p][t]) > bound[p])
          make_overdue(p, t, cycle);
      end
      for (int i = 0; i < SLOTS; i++) begin
        slot = (tail[p] + i) % SLOTS;
        tag = slot_tag[p][slot];
        if (tag >= 0 && 24'(fairness_value - stored_fairness[p][tag]) > bound[p])
          make_overdue(p, tag, cycle);
      end
    endfunction

    // Records of one unit leave one a cycle; a record behind another waits its turn
    function void make_overdue(int p, int tag, int cycle);
      int last;
      bit waiting;
      bit [71:0] record;
      last = cycle + OVERDUE_LATENCY_MAX;
      waiting = bound_changed[p];
      if (overdue_last[p] + 2 > last) begin
        last = overdue_last[p] + 2;
        waiting = 1;
      end
      overdue_last[p] = last;
      record = make_record(KIND_OVERDUE, p, tag, start_beat[p][tag], stored_fairness[p][tag]);
      add_record(KIND_OVERDUE, p, tag, start_beat[p][tag], stored_fairness[p][tag], 0);
      violations++;
      recent_overdue.push_back('{record, p, cycle, waiting});
      while (recent_overdue.size() > 0 && recent_overdue[0].cycle < cycle - 4 * CLEAR_LOSS_CYCLES)
        void'(recent_overdue.pop_front());
      add_cause(p, cycle, bound_changed[p] ? cycle - 1000 : cycle + OVERDUE_LATENCY_MIN, last, !waiting);
      unwatch(p, tag);
    endfunction

    function void add_record(int kind, int p, int tag, bit [32:0] number, bit [23:0] fairness_value,
                             bit is_optional);
      bit [71:0] record;
      record = make_record(kind, p, tag, number, fairness_value);
      if (is_optional) begin
        if (optional.exists(record))
          optional[record]++;
        else
          optional[record] = 1;
      end
      else begin
        if (expected.exists(record))
          expected[record]++;
        else
          expected[record] = 1;
        made_count[kind]++;
      end
    endfunction

    // Until failure, clear_run or BIST entry: an OVERDUE record that still waits its turn
    // behind another may be lost when the clear removes its obligation
    function void clear_unit(int p, int cycle, bit lose_waiting);
      bit [71:0] record;
      int tag;
      if (lose_waiting) begin
        foreach (recent_overdue[i]) begin
          record = recent_overdue[i].record;
          tag = int'(record[63:57]);
          if (recent_overdue[i].prop == p && recent_overdue[i].waiting
              && recent_overdue[i].cycle >= cycle - CLEAR_LOSS_CYCLES
              && pending[p][tag] && start_beat[p][tag] == record[56:24]
              && expected.exists(record) && expected[record] > 0) begin
            expected[record]--;
            if (expected[record] == 0)
              expected.delete(record);
            add_record(KIND_OVERDUE, p, tag, record[56:24], record[23:0], 1);
            made_count[KIND_OVERDUE]--;
            violations--;
            violations_optional++;
            recent_overdue[i].prop = -1;
          end
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        pending[p][t] = 0;
        watch[p][t] = 0;
      end
      for (int s = 0; s < SLOTS; s++)
        slot_tag[p][s] = -1;
      long_lived[p] = 0;
      pending_count[p] = 0;
      watched_count[p] = 0;
    endfunction

    function void clear_units(int cycle);
      for (int p = 0; p < PROPS; p++) begin
        clear_unit(p, cycle, 1);
        fairness[p] = 0;
      end
      checking = 1;
    endfunction

    // Drain: every pending obligation in tag order, then checking stops
    function void drain();
      for (int p = 0; p < PROPS; p++) begin
        for (int t = 0; t < TAGS; t++) begin
          if (pending[p][t])
            add_record(KIND_UNRESOLVED, p, t, start_beat[p][t], stored_fairness[p][t], 0);
        end
      end
      checking = 0;
    endfunction

    function void receive(bit [71:0] record);
      if (received.exists(record))
        received[record]++;
      else
        received[record] = 1;
    endfunction

    function int expected_count(int kind);
      int total;
      total = 0;
      foreach (expected[record]) begin
        if (int'(record[71:69]) == kind)
          total += expected[record];
      end
      return total;
    endfunction

    // Stop causes; only properties with the stop enabled count
    function void add_cause(int p, int beat_cycle, int first, int last, bit certain);
      if (!(stop_enable && stop_mask[p]))
        return;
      causes.push_back('{first, last, beat_cycle, certain});
      if (first < low_until)
        low_until = first;
      if (certain && first > clear_acknowledge && last < high_from)
        high_from = last;
    endfunction

    function void stop_clear_begin(int cycle);
      stop_cause_t kept[$];
      clear_open = 1;
      clear_request = cycle;
      foreach (causes[i]) begin
        if (causes[i].last >= cycle)
          kept.push_back(causes[i]);
      end
      causes = kept;
    endfunction

    function void stop_clear_end(int cycle);
      clear_open = 0;
      clear_acknowledge = cycle;
      high_from = 32'h7FFF_FFFF;
      low_until = 32'h7FFF_FFFF;
      foreach (causes[i]) begin
        if (causes[i].last >= clear_request && causes[i].first < low_until)
          low_until = causes[i].first;
        if (causes[i].certain && causes[i].first > clear_acknowledge && causes[i].last < high_from)
          high_from = causes[i].last;
      end
    endfunction

    // 0: stop_req must be low, 1: must be high, 2: either
    function int stop_expect(int cycle);
      if (clear_open || stop_unknown)
        return 2;
      if (high_from <= cycle)
        return 1;
      if (low_until > cycle)
        return 0;
      return 2;
    endfunction

    // For a report: the beat cycle of the earliest pending cause, or -1
    function int next_cause_beat(int cycle);
      int best;
      best = -1;
      foreach (causes[i]) begin
        if (causes[i].last >= clear_request && (best < 0 || causes[i].beat_cycle < best))
          best = causes[i].beat_cycle;
      end
      return best;
    endfunction

    // Cycles from the oldest beat whose window holds this rising edge
    function int stop_latency(int cycle);
      int oldest;
      oldest = 32'h7FFF_FFFF;
      foreach (causes[i]) begin
        if (causes[i].first <= cycle && causes[i].last >= cycle && causes[i].beat_cycle < oldest)
          oldest = causes[i].beat_cycle;
      end
      if (oldest == 32'h7FFF_FFFF) begin
        foreach (causes[i]) begin
          if (causes[i].first <= cycle && causes[i].last >= clear_request
              && causes[i].beat_cycle < oldest)
            oldest = causes[i].beat_cycle;
        end
      end
      if (oldest == 32'h7FFF_FFFF)
        return -1;
      return cycle - oldest;
    endfunction

  endclass

endpackage
