// Crenelo-LVC testbench sequences and checks
package lvc_bench_pkg;
  import lvc_tb_pkg::*;

  class lvc_bench;
    virtual lvc_tb_if vif;

    real clk_period = 1.0;

    // Cycle at which this bench took over; its watchdog counts from there
    int start_cycle;

    function new(virtual lvc_tb_if bus);
      vif = bus;
      start_cycle = bus.cycle;
    endfunction

    lvc_model model = new();
    string test_name = "";
    int unsigned seed = 1;

    // Failures
    int errors = 0;
    string first_error = "";
    int watchdog_cycles = 100000;
    int error_limit = 30;
    int stop_latency_max = -1;

    function void finish_run();
      if (stop_latency_max >= 0)
        $display("FIGURE stop_latency_cycles %0d", stop_latency_max);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d error(s) in test=%s, first: %s", errors, test_name, first_error);
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      $display("ERROR [%s cycle %0d] %s", test_name, vif.cycle, message);
      if (errors >= error_limit)
        finish_run();
    endfunction




    // ---------------------------------------------------------------------------------------
    // Reset bookkeeping
    // ---------------------------------------------------------------------------------------

    int rst_assert_cycle = -1000;
    int rst_release_cycle = -1000;
    int reset_settle_cycle = -1000;
    bit monitor_on = 0;
    int beat_number_uncertain = 0;

    // Drop counters read so far, and drops expected since then
    longint drop_base[SLICES][6];
    int drop_low[SLICES][6];
    int drop_high[SLICES][6];
    bit [71:0] missing_records[$];
    longint received_kind[8] = '{default: 0};

    function void clear_drop_accounts();
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 6; k++) begin
          drop_base[s][k] = 0;
          drop_low[s][k] = 0;
          drop_high[s][k] = 0;
        end
      end
      missing_records.delete();
    endfunction

    task assert_clk_reset();
      @(negedge vif.clk);
      vif.rst_n = 0;
      rst_fall_time = vif.time_ns();
      rst_assert_cycle = vif.cycle;
      reset_settle_cycle = vif.cycle + 4;
      model.stop_clear_begin(vif.cycle);
      model.reset_domain(vif.cycle);
      clear_drop_accounts();
    endtask

    task release_clk_reset();
      @(negedge vif.clk);
      vif.rst_n = 1;
      rst_release_cycle = vif.cycle;
    endtask

    task clk_reset(int length = 32);
      assert_clk_reset();
      repeat (length - 1)
        @(negedge vif.clk);
      release_clk_reset();
      repeat (4)
        @(negedge vif.clk);
    endtask

    task reg_reset(int length = 8);
      @(negedge vif.reg_clk);
      vif.reg_req = 0;
      vif.reg_rst_n = 0;
      repeat (length)
        @(negedge vif.reg_clk);
      vif.reg_rst_n = 1;
    endtask


    // ---------------------------------------------------------------------------------------
    // Output monitors on clk
    // ---------------------------------------------------------------------------------------

    int last_record_cycle = -1000;
    int last_beat_cycle = -1000;
    int beats_sent = 0;
    int records_seen = 0;
    int unresolved_last_tag[PROPS];
    bit stop_previous = 0;
    bit stop_failing = 0;
    int last_stop_latency = -1;
    int stop_rise_cycle = -1;
    bit verbose = 0;

    // OVERDUE tags of each property in the order received
    bit overdue_logging = 0;
    int overdue_log[PROPS][$];

    function void take_record(bit [71:0] record);
      int kind;
      int prop;
      kind = int'(record[71:69]);
      prop = int'(record[68:64]);
      last_record_cycle = vif.cycle;
      records_seen++;
      if (verbose)
        $display("  record at cycle %0d: %s", vif.cycle, record_text(record));
      if (kind < KIND_UNTIL || kind > KIND_UNRESOLVED)
        fail($sformatf("record with kind %0d: %018h", kind, record));
      if (kind == KIND_UNTIL && record[63:57] != 0)
        fail($sformatf("UNTIL record with a tag: %s", record_text(record)));
      if (kind == KIND_UNRESOLVED) begin
        if (int'(record[63:57]) <= unresolved_last_tag[prop])
          fail($sformatf("UNRESOLVED out of tag order after tag 0x%02h: %s", unresolved_last_tag[prop],
                         record_text(record)));
        unresolved_last_tag[prop] = int'(record[63:57]);
      end
      received_kind[kind]++;
      if (overdue_logging && kind == KIND_OVERDUE)
        overdue_log[prop].push_back(int'(record[63:57]));
      model.receive(record);
    endfunction

    function void check_stop();
      int expectation;
      int latency;
      expectation = model.stop_expect(vif.cycle);
      if ((expectation == 0 && vif.stop_req) || (expectation == 1 && !vif.stop_req)) begin
        if (!stop_failing) begin
          if (model.next_cause_beat(vif.cycle) >= 0)
            fail($sformatf("stop_req is %0d, expected %0d (the nearest cause is the beat sampled %0d cycles earlier)",
                           vif.stop_req, expectation, vif.cycle - model.next_cause_beat(vif.cycle)));
          else
            fail($sformatf("stop_req is %0d, expected %0d", vif.stop_req, expectation));
        end
        stop_failing = 1;
      end
      else
        stop_failing = 0;
      if (vif.stop_req && !stop_previous) begin
        latency = model.stop_latency(vif.cycle);
        stop_rise_cycle = vif.cycle;
        last_stop_latency = latency;
        if (latency >= 0) begin
          $display("  stop_req rose at cycle %0d, %0d cycles after its beat", vif.cycle, latency);
          if (latency > stop_latency_max)
            stop_latency_max = latency;
        end
        else
          $display("  stop_req rose at cycle %0d", vif.cycle);
      end
      stop_previous = vif.stop_req;
    endfunction


    // ---------------------------------------------------------------------------------------
    // Register port: handshake monitor on reg_clk
    // ---------------------------------------------------------------------------------------

    bit reg_monitor_on = 0;
    bit ack_previous = 0;
    int acks_this_request = 0;
    bit [31:0] rdata_held;
    bit transfer_write;
    int ack_without_request = 0;
    int reg_reset_cycles = 0;


    // ---------------------------------------------------------------------------------------
    // Register access
    // ---------------------------------------------------------------------------------------

    int access_request_cycle;
    int access_ack_cycle;
    int access_reg_cycles;
    bit access_started = 0;
    bit access_timed_out;
    bit port_busy = 0;
    int timeouts_in_row = 0;
    int reg_timeout = 300;
    bit check_access_time = 1;
    int last_reset_cycle = -1000;
    real access_ack_time;
    real rst_fall_time;

    // reg_clk cycles of an access, counting the edge that first sees reg_req as the first
    function int access_cycles(bit [15:0] address);
      if (address == ADDR_RSTAT)
        return 1;
      if (address >= ADDR_SLICE && address < ADDR_BROADCAST)
        return 6;
      if (address <= ADDR_STOP_MASK || (address >= ADDR_PRED && address < ADDR_COUNTERS + 10)
          || (address >= ADDR_SNAP && address < ADDR_SNAP + 10))
        return 5;
      return -1;
    endfunction

    task access(input bit write, input bit [15:0] address, input bit [31:0] data,
                          output bit [31:0] rdata);
      int waited;
      bit clears_stop;
      clears_stop = write && address == ADDR_COMMAND && data[0];
      rdata = 0;
      access_timed_out = 0;
      while (port_busy)
        @(negedge vif.reg_clk);
      port_busy = 1;
      @(negedge vif.reg_clk);
      vif.reg_write = write;
      vif.reg_addr = address;
      vif.reg_wdata = data;
      acks_this_request = 0;
      vif.reg_req = 1;
      access_request_cycle = vif.cycle;
      access_started = 1;
      if (clears_stop)
        model.stop_clear_begin(vif.cycle);
      waited = 0;
      do begin
        @(negedge vif.reg_clk);
        waited++;
      end while (!vif.reg_ack && waited < reg_timeout);
      access_started = 0;
      if (!vif.reg_ack) begin
        fail($sformatf("no acknowledge for the %s of 0x%04h", write ? "write" : "read", address));
        access_timed_out = 1;
        timeouts_in_row++;
        if (timeouts_in_row >= 3) begin
          fail("the register port stopped answering");
          finish_run();
        end
        vif.reg_req = 0;
        port_busy = 0;
        if (clears_stop)
          model.stop_clear_end(vif.cycle);
        return;
      end
      rdata = vif.reg_rdata;
      access_ack_cycle = vif.cycle;
      access_ack_time = vif.time_ns() - REG_HALF_PERIOD;
      if (check_access_time && !bist_running && access_cycles(address) > 0
          && access_request_cycle > last_reset_cycle + 40 && waited != access_cycles(address))
        fail($sformatf("the %s of 0x%04h took %0d reg_clk cycles, expected %0d", write ? "write" : "read",
                       address, waited, access_cycles(address)));
      timeouts_in_row = 0;
      access_reg_cycles = waited;
      if (clears_stop)
        model.stop_clear_end(vif.cycle);
      vif.reg_req = 0;
      waited = 0;
      do begin
        @(negedge vif.reg_clk);
        waited++;
      end while (vif.reg_ack && waited < 64);
      port_busy = 0;
    endtask

    // A new bound may report watched obligations before the write is acknowledged
    task write_register(bit [15:0] address, bit [31:0] data);
      bit [31:0] ignored;
      model.stop_unknown = address >= ADDR_SLICE && address < ADDR_BROADCAST + 16'h100
                           && address[7:0] < 8'h20 && address[2:0] == 3'd2;
      access(1, address, data, ignored);
      model.now_cycle = vif.cycle;
      if (!access_timed_out)
        model.write_register(address, data);
      model.stop_unknown = 0;
    endtask

    task read_register(bit [15:0] address, output bit [31:0] data);
      access(0, address, 0, data);
    endtask

    task check_register(bit [15:0] address, bit [31:0] expected, string label);
      bit [31:0] data;
      read_register(address, data);
      if (data !== expected)
        fail($sformatf("%s (0x%04h) reads %08h, expected %08h", label, address, data, expected));
    endtask

    // Reads a register whose value the model holds
    task check_model_register(bit [15:0] address, string label);
      bit [31:0] expected;
      if (!model.read_value(address, expected))
        fail($sformatf("no model value for 0x%04h", address));
      else
        check_register(address, expected, label);
    endtask

    task read_counter(int index, bit snapshot, output longint value);
      bit [31:0] low;
      bit [31:0] high;
      bit [15:0] base;
      base = snapshot ? ADDR_SNAP : ADDR_COUNTERS;
      read_register(base + 16'(2 * index), low);
      read_register(base + 16'(2 * index + 1), high);
      if (high[31:16] != 0)
        fail($sformatf("counter %0d high word %08h has bits above 47", index, high));
      value = longint'({high[15:0], low});
    endtask

    // ---------------------------------------------------------------------------------------
    // Commands
    // ---------------------------------------------------------------------------------------

    bit drained = 0;
    bit bist_running = 0;
    int drain_start_cycle;
    int bist_start_cycle;

    task command(bit [31:0] bits);
      bit [31:0] ignored;
      if (bits & CMD_DRAIN) begin
        foreach (unresolved_last_tag[p])
          unresolved_last_tag[p] = -1;
      end
      access(1, ADDR_COMMAND, bits, ignored);
      if (access_timed_out)
        return;
      if (bits & CMD_CLEAR_RUN) begin
        model.clear_units(vif.cycle);
        drained = 0;
      end
      if (bits & CMD_DRAIN) begin
        model.drain();
        drained = 1;
        drain_start_cycle = access_ack_cycle;
      end
      if (bits & CMD_BIST_START) begin
        if (!drained && !bist_running) begin
          model.clear_units(vif.cycle);
          model.checking = 0;
          bist_running = 1;
        end
      end
    endtask

    task read_status(output bit [31:0] status);
      read_register(ADDR_STATUS, status);
      if (status[31:7] != 0)
        fail($sformatf("STATUS reserved bits set: %08h", status));
    endtask

    // Polls STATUS until one bit is set
    task wait_status(int bit_index, int limit, string label, output bit [31:0] status);
      int start;
      start = vif.cycle;
      read_status(status);
      while (!status[bit_index]) begin
        if (vif.cycle - start > limit) begin
          fail($sformatf("%s: STATUS bit %0d not set after %0d cycles (STATUS %08h)", label,
                         bit_index, limit, status));
          return;
        end
        repeat (40)
          @(negedge vif.clk);
        read_status(status);
      end
    endtask

    task drain_and_wait(string label);
      bit [31:0] status;
      command(CMD_DRAIN);
      wait_status(ST_DRAIN_DONE, 20000, label, status);
      if (model.expected_count(KIND_UNRESOLVED) != received_unresolved_since_drain())
        fail($sformatf("%s: drain_done while %0d of %0d UNRESOLVED records are out", label,
                       received_unresolved_since_drain(), model.expected_count(KIND_UNRESOLVED)));
    endtask

    function int received_unresolved_since_drain();
      int total;
      total = 0;
      foreach (model.received[record]) begin
        if (int'(record[71:69]) == KIND_UNRESOLVED)
          total += model.received[record];
      end
      return total;
    endfunction

    // ---------------------------------------------------------------------------------------
    // Beats
    // ---------------------------------------------------------------------------------------

    bit beat_logging = 0;
    bit [511:0] beat_log[$];
    int beat_log_cycle[$];

    // A beat near a reset edge may or may not be counted
    function void account_beat(bit [511:0] vector, int sample);
      bit near_edge;
      near_edge = (sample >= rst_assert_cycle - 1 && sample < rst_assert_cycle + 5)
                  || (sample >= rst_release_cycle - 1 && sample < rst_release_cycle + 5);
      if (near_edge) begin
        model.beats_uncertain++;
        if (vif.rst_n)
          beat_number_uncertain++;
        return;
      end
      if (!vif.rst_n)
        return;
      if (beat_logging) begin
        beat_log.push_back(vector);
        beat_log_cycle.push_back(sample);
      end
      // Latency counts the sampling edge as the first cycle
      model.beat(vector, sample - 1);
    endfunction

    task send_beat(bit [511:0] vector);
      int sample;
      @(negedge vif.clk);
      vif.probe_valid = 1;
      vif.probe_data = vector;
      sample = vif.cycle + 1;
      last_beat_cycle = sample;
      beats_sent++;
      account_beat(vector, sample);
    endtask

    task idle(int cycles);
      repeat (cycles)
        @(negedge vif.clk);
    endtask


    task directed_predicates();
      for (int k = P_TRIG; k <= P_FAIR; k++)
        write_register(ADDR_PRED + 16'(k), 32'h8000_8000);
    endtask

    function bit [511:0] control_vector(bit trigger, bit discharge, bit hold, bit fairness);
      bit [511:0] vector;
      vector = random_vector();
      vector[16 * P_TRIG + 15] = trigger;
      vector[16 * P_DIS + 15] = discharge;
      vector[16 * P_HOLD + 15] = hold;
      vector[16 * P_FAIR + 15] = fairness;
      return vector;
    endfunction

    function void put_tag(ref bit [511:0] vector, input int offset, input int tag);
      vector[8 * offset +: 7] = 7'(tag);
    endfunction

    // Directed unit p takes its tags from bytes 2(p mod 24) and 2(p mod 24)+1
    function int alloc_byte(int p);
      return 2 * (p % 24);
    endfunction

    function int discharge_byte(int p);
      return 2 * (p % 24) + 1;
    endfunction

    function bit [511:0] unit_vector(int p, bit trigger, int alloc_tag, bit discharge,
                                               int discharge_tag, bit hold, bit fairness);
      bit [511:0] vector;
      vector = control_vector(trigger, discharge, hold, fairness);
      put_tag(vector, alloc_byte(p), alloc_tag);
      put_tag(vector, discharge_byte(p), discharge_tag);
      return vector;
    endfunction

    task unit_beat(int p, bit trigger, int alloc_tag, bit discharge, int discharge_tag,
                             bit hold, bit fairness);
      send_beat(unit_vector(p, trigger, alloc_tag, discharge, discharge_tag, hold, fairness));
    endtask

    task set_unit(int p, bit until_kind, bit [23:0] bound_value, bit enable = 1,
                            int trigger = P_TRIG, int discharge = P_DIS, int hold = P_HOLD,
                            int fairness = P_FAIR, int alloc_offset = -1, int discharge_offset = -1);
      if (alloc_offset < 0)
        alloc_offset = alloc_byte(p);
      if (discharge_offset < 0)
        discharge_offset = discharge_byte(p);
      write_register(unit_address(p, LOC_UNIT_TAGS), unit_tags_value(alloc_offset, discharge_offset));
      write_register(unit_address(p, LOC_UNIT_BOUND), 32'(bound_value));
      write_register(unit_address(p, LOC_UNIT_CTRL),
                     unit_ctrl_value(enable, until_kind, trigger, discharge, hold, fairness));
    endtask

    task disable_unit(int p);
      write_register(unit_address(p, LOC_UNIT_CTRL), model.unit_ctrl_raw[p] & ~32'h1);
    endtask

    task clear_stop();
      command(CMD_CLEAR_STOP);
    endtask

    // ---------------------------------------------------------------------------------------
    // Checkpoints: records, drops and counters against the model
    // ---------------------------------------------------------------------------------------

    task wait_quiet(int quiet = 40);
      int start;
      start = vif.cycle;
      while (vif.cycle - last_record_cycle < quiet || vif.cycle - last_beat_cycle < quiet) begin
        @(negedge vif.clk);
        if (vif.cycle - start > 40000) begin
          fail("records keep coming");
          return;
        end
      end
    endtask

    function void compare_records(string label);
      int got;
      int made;
      int spare;
      int missing;
      int slice;
      int kind;
      int total_got;
      int total_made;
      total_got = 0;
      total_made = 0;
      foreach (model.received[record]) begin
        got = model.received[record];
        made = model.expected.exists(record) ? model.expected[record] : 0;
        spare = model.optional.exists(record) ? model.optional[record] : 0;
        total_got += got;
        if (got > made + spare)
          fail($sformatf("%s: unexpected record %s (received %0d, expected %0d)", label,
                         record_text(record), got, made + spare));
      end
      foreach (model.expected[record]) begin
        made = model.expected[record];
        got = model.received.exists(record) ? model.received[record] : 0;
        spare = model.optional.exists(record) ? model.optional[record] : 0;
        total_made += made;
        slice = int'(record[68:64]) / 4;
        kind = int'(record[71:69]);
        missing = made > got ? made - got : 0;
        spare = spare - (got > made ? got - made : 0);
        if (spare < 0)
          spare = 0;
        if (kind == KIND_UNRESOLVED && missing > 0)
          fail($sformatf("%s: UNRESOLVED record missing: %s", label, record_text(record)));
        else begin
          drop_low[slice][kind] += missing;
          drop_high[slice][kind] += missing + spare;
          if (missing > 0 && missing_records.size() < 64)
            missing_records.push_back(record);
        end
      end
      foreach (model.optional[record]) begin
        if (!model.expected.exists(record)) begin
          spare = model.optional[record] - (model.received.exists(record) ? model.received[record] : 0);
          if (spare > 0)
            drop_high[int'(record[68:64]) / 4][int'(record[71:69])] += spare;
        end
      end
      $display("[%s] %s: %0d records received, %0d made by the model", test_name, label, total_got,
               total_made);
      model.expected.delete();
      model.optional.delete();
      model.received.delete();
    endfunction

    task check_drops(string label, bit read_all);
      bit [31:0] value;
      longint delta;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = KIND_UNTIL; k <= KIND_OVERFLOW; k++) begin
          if (read_all || drop_high[s][k] > 0) begin
            read_register(slice_address(s, LOC_DROP + 8'(k - 1)), value);
            delta = longint'(value) - drop_base[s][k];
            if (delta < drop_low[s][k] || delta > drop_high[s][k]) begin
              fail($sformatf("%s: slice %0d counted %0d %s drops, the records missing need %0d to %0d",
                             label, s, delta, kind_name(k), drop_low[s][k], drop_high[s][k]));
              foreach (missing_records[i]) begin
                if (int'(missing_records[i][68:64]) / 4 == s && int'(missing_records[i][71:69]) == k)
                  $display("    missing %s", record_text(missing_records[i]));
              end
            end
            drop_base[s][k] = longint'(value);
            drop_low[s][k] = 0;
            drop_high[s][k] = 0;
          end
        end
      end
      missing_records.delete();
    endtask

    longint counter_value[5];
    bit low_words_only = 0;

    // VIOLATIONS less the records counted since reset, set by a preset of the counter
    longint violation_offset = 0;

    function longint violation_records();
      return received_kind[KIND_UNTIL] + received_kind[KIND_OVERDUE];
    endfunction

    // A 48-bit counter lies from low to low + spread, modulo 2^48
    function bit counter_within(longint value, longint low, longint spread);
      return ((value - low) & 64'hFFFF_FFFF_FFFF) <= spread;
    endfunction

    // Reads a counter for a check; intermediate checks read the low word alone while the
    // expected value is far from bit 32
    task read_counter_checked(int index, longint expected, output longint value);
      bit [31:0] low;
      if (low_words_only && expected < 64'hFFF0_0000) begin
        read_register(ADDR_COUNTERS + 16'(2 * index), low);
        value = longint'(low);
      end
      else
        read_counter(index, 0, value);
    endtask

    task check_counters(string label, bit all_counters = 1);
      longint value;
      longint drops;
      bit exact;
      read_counter_checked(CNT_TRIGGERS, model.triggers, value);
      counter_value[0] = value;
      if (value != (model.triggers & 48'hFFFF_FFFF_FFFF))
        fail($sformatf("%s: TRIGGERS %0d, expected %0d", label, value, model.triggers));
      read_counter_checked(CNT_DISCHARGES, model.discharges, value);
      counter_value[1] = value;
      if (value != (model.discharges & 48'hFFFF_FFFF_FFFF))
        fail($sformatf("%s: DISCHARGES %0d, expected %0d", label, value, model.discharges));
      read_counter_checked(CNT_VIOLATIONS, model.violations, value);
      counter_value[2] = value;
      if (!counter_within(value, model.violations, model.violations_optional))
        fail($sformatf("%s: VIOLATIONS %0d, expected %0d to %0d", label, value, model.violations,
                       model.violations + model.violations_optional));
      exact = 1;
      drops = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = KIND_UNTIL; k <= KIND_OVERDUE; k++) begin
          if (drop_high[s][k] != 0)
            exact = 0;
          drops += drop_base[s][k];
        end
      end
      if (exact && !counter_within(value, violation_records() + drops + violation_offset, 0))
        fail($sformatf("%s: VIOLATIONS %0d, but %0d UNTIL and OVERDUE records came out and %0d were dropped",
                       label, value, violation_records(), drops));
      if (!all_counters)
        return;
      read_counter_checked(CNT_BEATS, model.beats, value);
      counter_value[3] = value;
      if (!counter_within(value, model.beats, model.beats_uncertain))
        fail($sformatf("%s: BEATS %0d, expected %0d to %0d", label, value, model.beats,
                       model.beats + model.beats_uncertain));
      read_counter_checked(CNT_NOT_CHECKED, model.not_checked, value);
      counter_value[4] = value;
      if (value != (model.not_checked & 48'hFFFF_FFFF_FFFF))
        fail($sformatf("%s: NOT_CHECKED %0d, expected %0d", label, value, model.not_checked));
    endtask

    task checkpoint(string label, bit read_all_drops = 0, bit read_counters = 1);
      wait_quiet();
      compare_records(label);
      check_drops(label, read_all_drops);
      low_words_only = 1;
      if (read_counters)
        check_counters(label);
      low_words_only = 0;
    endtask

    // Unit registers that the model knows: fairness count and status
    task check_unit_state(int p, string label);
      check_model_register(unit_address(p, LOC_UNIT_FAIR), $sformatf("%s UNIT_FAIR[%0d]", label, p));
      check_model_register(unit_address(p, LOC_UNIT_STATUS), $sformatf("%s UNIT_STATUS[%0d]", label, p));
    endtask

    task expect_stop_latency(string label, int low, int high);
      if (last_stop_latency < low || last_stop_latency > high)
        fail($sformatf("%s: stop latency %0d, expected %0d to %0d", label, last_stop_latency, low, high));
      else
        $display("[%s] %s: stop latency %0d cycles", test_name, label, last_stop_latency);
    endtask

    function void expect_made(string label, int kind, int made_before, int count);
      if (model.made_count[kind] - made_before != count)
        fail($sformatf("%s: the test made %0d %s records, it should make %0d", label,
                       model.made_count[kind] - made_before, kind_name(kind), count));
    endfunction

    // ---------------------------------------------------------------------------------------
    // Sustained traffic: every enabled unit allocates a free tag and retires one of its
    // oldest pending tags in every beat
    // ---------------------------------------------------------------------------------------

    int flow_order[PROPS][$];
    int flow_target[PROPS];
    int flow_keep_tag[PROPS];
    int flow_pick = 4;
    bit flow_hold = 1;
    int flow_fair_percent = 90;

    // Predicates of the flow: 0 trigger and discharge (bits 7, 15), 1 hold (bit 23), 2 fairness (bit 39)
    task flow_predicates();
      write_register(ADDR_PRED + 0, 32'h8080_8080);
      write_register(ADDR_PRED + 1, 32'h0080_0080);
      write_register(ADDR_PRED + 2, 32'h0080_0080);
    endtask

    function void flow_reset(int low_target, int high_target);
      for (int p = 0; p < PROPS; p++) begin
        flow_order[p].delete();
        flow_target[p] = random_range(low_target, high_target);
        flow_keep_tag[p] = -1;
      end
      flow_hold = 1;
    endfunction

    function bit [511:0] flow_vector();
      bit [511:0] vector;
      int byte_owner[64];
      int leader[PROPS];
      int size;
      int pick;
      int alloc_tag;
      int discharge_tag;
      int a;
      int b;
      vector = random_vector();
      vector[7] = 1;
      vector[15] = 1;
      vector[23] = flow_hold;
      vector[39] = random_percent(flow_fair_percent);
      foreach (byte_owner[i])
        byte_owner[i] = -1;
      for (int p = 0; p < PROPS; p++) begin
        leader[p] = -1;
        if (!model.unit_enable[p])
          continue;
        a = int'(model.alloc_offset[p]);
        b = int'(model.discharge_offset[p]);
        if (byte_owner[a] >= 0) begin
          leader[p] = byte_owner[a];
          continue;
        end
        discharge_tag = -1;
        size = flow_order[p].size();
        if (size >= flow_target[p]) begin
          pick = random_below(size < flow_pick ? size : flow_pick);
          if (flow_order[p][pick] == flow_keep_tag[p])
            pick = pick + 1 < size ? pick + 1 : -1;
          if (pick >= 0) begin
            discharge_tag = flow_order[p][pick];
            flow_order[p].delete(pick);
          end
        end
        do
          alloc_tag = random_below(TAGS);
        while (model.pending[p][alloc_tag] || alloc_tag == discharge_tag);
        if (discharge_tag < 0) begin
          do
            discharge_tag = random_below(TAGS);
          while (model.pending[p][discharge_tag] || discharge_tag == alloc_tag);
        end
        flow_order[p].push_back(alloc_tag);
        vector[8 * a +: 7] = 7'(alloc_tag);
        vector[8 * b +: 7] = 7'(discharge_tag);
        byte_owner[a] = p;
        byte_owner[b] = p;
      end
      for (int p = 0; p < PROPS; p++) begin
        if (leader[p] >= 0)
          flow_order[p] = flow_order[leader[p]];
      end
      return vector;
    endfunction

    // Drops tags that the model no longer holds (until clears)
    function void flow_sync();
      int kept[$];
      for (int p = 0; p < PROPS; p++) begin
        if (model.pending_count[p] == 0)
          flow_order[p].delete();
        else if (model.pending_count[p] < flow_order[p].size()) begin
          kept.delete();
          foreach (flow_order[p][i]) begin
            if (model.pending[p][flow_order[p][i]])
              kept.push_back(flow_order[p][i]);
          end
          flow_order[p] = kept;
        end
      end
    endfunction

    task flow_beat();
      send_beat(flow_vector());
      flow_sync();
    endtask

    // Alternating bits, different in every counter, and their complement
    function bit [47:0] counter_pattern(int pattern, int index);
      bit [47:0] value;
      value = 48'h5A5A_A5A5_5A5A ^ (48'h1111_1111_1111 * 48'(index));
      return pattern == 0 ? value : ~value;
    endfunction

    // A preset of VIOLATIONS is made while no record is in flight and the drops are read
    task preset_counter(int index, bit [47:0] value);
      longint drops;
      write_register(ADDR_COUNTERS + 16'(2 * index + 1), 32'(value[47:32]));
      write_register(ADDR_COUNTERS + 16'(2 * index), value[31:0]);
      if (index == CNT_VIOLATIONS) begin
        drops = 0;
        for (int s = 0; s < SLICES; s++) begin
          for (int k = KIND_UNTIL; k <= KIND_OVERDUE; k++)
            drops += drop_base[s][k];
        end
        violation_offset = longint'(value) - violation_records() - drops;
      end
    endtask

    task read_snapshot(output longint values[5], input bit [4:0] which = 5'b11111);
      command(CMD_SNAPSHOT);
      for (int i = 0; i < 5; i++) begin
        values[i] = 0;
        if (which[i])
          read_counter(i, 1, values[i]);
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: sustained workload
    // ---------------------------------------------------------------------------------------

    task test_workload();
      longint first[5];
      longint second[5];
      longint offset[2];
      real alloc_rate;
      real retire_rate;
      int base;
      watchdog_cycles = 40000;
      $display("[workload] configuring 32 units, cycle %0d", vif.cycle);
      flow_predicates();
      for (int p = 0; p < PROPS; p++)
        write_register(unit_address(p, LOC_UNIT_TAGS), unit_tags_value(2 * p, 2 * p + 1));
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 200);
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), unit_ctrl_value(1, 0, 0, 0, 1, 2));
      write_register(unit_address(5, LOC_UNIT_CTRL), unit_ctrl_value(1, 1, 0, 0, 1, 2));
      write_register(ADDR_CONTROL, 1);
      flow_reset(16, 48);
      base = beats_sent;
      $display("[workload] 2000 beats, every unit allocating and retiring in every beat, cycle %0d", vif.cycle);
      fork
        begin
          for (int i = 0; i < 2000; i++) begin
            flow_hold = i != 1400;
            if (i == 1500)
              flow_keep_tag[9] = flow_order[9][flow_order[9].size() - 1];
            flow_beat();
          end
        end
        begin
          wait_beats(base + 400);
          read_snapshot(first);
          $display("[workload] snapshot 1 at beat %0d: triggers %0d discharges %0d beats %0d",
                   beats_sent - base, first[0], first[1], first[3]);
          wait_beats(base + 1300);
          read_snapshot(second);
          $display("[workload] snapshot 2 at beat %0d: triggers %0d discharges %0d beats %0d",
                   beats_sent - base, second[0], second[1], second[3]);
          wait_beats(base + 1401);
          wait_stop();
          idle(2);
          expect_stop_latency("until failure in the workload", UNTIL_LATENCY, UNTIL_LATENCY);
          clear_stop();
          wait_beats(base + 1500);
          wait_stop();
          idle(2);
          expect_stop_latency("overdue in the workload", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
        end
      join
      checkpoint("workload");

      // Snapshot figures and consistency
      if (second[3] <= first[3])
        fail("snapshot BEATS did not advance");
      else begin
        alloc_rate = real'(second[0] - first[0]) / real'(second[3] - first[3]);
        retire_rate = real'(second[1] - first[1]) / real'(second[3] - first[3]);
        $display("FIGURE alloc_per_cycle %0.2f", alloc_rate);
        $display("FIGURE retire_per_cycle %0.2f", retire_rate);
      end
      if (first[0] % 32 != 0 || second[0] % 32 != 0)
        fail($sformatf("snapshot TRIGGERS %0d and %0d are not whole beats of 32", first[0], second[0]));
      offset[0] = first[3] - first[0] / 32;
      offset[1] = second[3] - second[0] / 32;
      if (offset[0] != offset[1] || offset[0] < 1 || offset[0] > 16)
        fail($sformatf("snapshots are not from one cycle: BEATS lead TRIGGERS/32 by %0d and %0d beats",
                       offset[0], offset[1]));
      if (second[1] - first[1] != 32 * (second[3] - first[3]))
        fail("snapshot DISCHARGES did not advance by 32 a beat");
      if (first[2] != 0 || second[2] != 0 || first[4] != 0 || second[4] != 0)
        fail("snapshot VIOLATIONS or NOT_CHECKED not zero in the steady phase");
    endtask

    // ---------------------------------------------------------------------------------------
    // Scenarios run by all 32 units at once
    // ---------------------------------------------------------------------------------------

    // Every unit runs the same scenario: unit u of each slice takes its tags from bytes 2u
    // and 2u+1, and all units share the directed predicates
    task set_all_units(bit until_kind, bit [23:0] bound_value);
      for (int u = 0; u < 4; u++) begin
        if (model.unit_tags_raw[u] != unit_tags_value(2 * u, 2 * u + 1))
          write_register(broadcast_address(8'(8 * u) + LOC_UNIT_TAGS), unit_tags_value(2 * u, 2 * u + 1));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 32'(bound_value));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL),
                       unit_ctrl_value(1, until_kind, P_TRIG, P_DIS, P_HOLD, P_FAIR));
      end
    endtask

    task disable_all_units();
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), 0);
    endtask

    function bit [511:0] all_vector(bit trigger, int alloc_tag, bit discharge, int discharge_tag, bit hold,
                                    bit fairness);
      bit [511:0] vector;
      vector = control_vector(trigger, discharge, hold, fairness);
      for (int u = 0; u < 4; u++) begin
        put_tag(vector, 2 * u, alloc_tag);
        put_tag(vector, 2 * u + 1, discharge_tag);
      end
      return vector;
    endfunction

    task all_beat(bit trigger, int alloc_tag, bit discharge, int discharge_tag, bit hold, bit fairness);
      send_beat(all_vector(trigger, alloc_tag, discharge, discharge_tag, hold, fairness));
    endtask

    // Ends a scenario: stop cleared, records and counters checked, units cleared
    task end_scenario(string label);
      idle(30);
      clear_stop();
      checkpoint(label);
      command(CMD_CLEAR_RUN);
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: every record kind, latencies, review items 16 and 7
    // ---------------------------------------------------------------------------------------

    task test_records();
      int made_before[8];
      watchdog_cycles = 40000;
      directed_predicates();
      write_register(ADDR_CONTROL, 1);

      $display("[records] UNTIL in every unit, cycle %0d", vif.cycle);
      set_all_units(1, BOUND_OFF);
      made_before = model.made_count;
      all_beat(1, 'h11, 0, 0, 1, 0);
      idle(3);
      all_beat(0, 0, 0, 0, 0, 0);
      idle(20);
      expect_made("UNTIL", KIND_UNTIL, made_before[KIND_UNTIL], 32);
      expect_stop_latency("UNTIL", UNTIL_LATENCY, UNTIL_LATENCY);
      end_scenario("UNTIL");

      $display("[records] DUPLICATE and OVERDUE, cycle %0d", vif.cycle);
      set_all_units(0, 3);
      made_before = model.made_count;
      all_beat(1, 'h22, 0, 0, 1, 0);
      all_beat(0, 0, 0, 0, 1, 1);
      all_beat(1, 'h22, 0, 0, 1, 1);
      all_beat(0, 0, 0, 0, 1, 1);
      all_beat(0, 0, 0, 0, 1, 1);
      idle(20);
      expect_made("DUPLICATE", KIND_DUPLICATE, made_before[KIND_DUPLICATE], 32);
      expect_made("OVERDUE", KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
      expect_stop_latency("OVERDUE", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      check_unit_state(13, "after OVERDUE");
      end_scenario("DUPLICATE and OVERDUE");

      $display("[records] AGE_OVERFLOW with five long-lived obligations, cycle %0d", vif.cycle);
      set_all_units(0, 140);
      made_before = model.made_count;
      for (int i = 0; i < 5; i++)
        all_beat(1, 100 + i, 0, 0, 1, 0);
      for (int k = 0; k < 128; k++)
        all_beat(1, k % 90, k > 0, (k + 89) % 90, 1, 1);
      idle(16);
      expect_made("AGE_OVERFLOW", KIND_OVERFLOW, made_before[KIND_OVERFLOW], 32);
      check_unit_state(20, "four long-lived");
      check_unit_state(7, "four long-lived");
      for (int i = 0; i < 20; i++)
        all_beat(0, 0, 0, 0, 1, 1);
      idle(40);
      expect_made("long-lived OVERDUE", KIND_OVERDUE, made_before[KIND_OVERDUE], 4 * 32);
      expect_stop_latency("long-lived OVERDUE", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      check_unit_state(20, "long-lived reported");
      end_scenario("AGE_OVERFLOW and long-lived OVERDUE");

      $display("[records] UNTIL and OVERDUE of one unit close together (review item 16), cycle %0d", vif.cycle);
      set_all_units(1, 2);
      for (int gap = 1; gap <= 3; gap++) begin
        made_before = model.made_count;
        all_beat(1, 'h30, 0, 0, 1, 0);
        all_beat(0, 0, 0, 0, 1, 1);
        all_beat(0, 0, 0, 0, 1, 1);
        all_beat(0, 0, 0, 0, 1, 1);
        repeat (gap - 1)
          all_beat(0, 0, 0, 0, 1, 0);
        all_beat(0, 0, 0, 0, 0, 0);
        idle(30);
        expect_made("review item 16 OVERDUE", KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
        expect_made("review item 16 UNTIL", KIND_UNTIL, made_before[KIND_UNTIL], 32);
        clear_stop();
        checkpoint($sformatf("UNTIL %0d beats after OVERDUE", gap));
      end
      for (int gap = 1; gap <= 3; gap++) begin
        for (int i = 0; i < (gap == 3 ? 20 : 3); i++)
          all_beat(1, 'h31 + i, 0, 0, 1, 0);
        repeat (3)
          all_beat(0, 0, 0, 0, 1, 1);
        repeat (gap - 1)
          all_beat(0, 0, 0, 0, 1, 0);
        all_beat(0, 0, 0, 0, 0, 0);
        idle(30);
        clear_stop();
        checkpoint($sformatf("UNTIL after a burst of OVERDUE, %0d", gap));
      end
      command(CMD_CLEAR_RUN);

      $display("[records] OVERDUE then UNRESOLVED of one obligation (review item 7), cycle %0d", vif.cycle);
      set_all_units(0, 10);
      made_before = model.made_count;
      all_beat(1, 5, 0, 0, 1, 0);
      repeat (11)
        all_beat(0, 0, 0, 0, 1, 1);
      all_beat(1, 9, 0, 0, 1, 0);
      idle(20);
      expect_made("review item 7 OVERDUE", KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
      expect_stop_latency("review item 7 OVERDUE", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      clear_stop();
      checkpoint("review item 7 OVERDUE");
      $display("[records] drain, cycle %0d", vif.cycle);
      drain_and_wait("drain");
      if (!model.expected.exists(make_record(KIND_UNRESOLVED, 9, 5, model.start_beat[9][5],
                                             model.stored_fairness[9][5])))
        fail("the model holds no UNRESOLVED record for tag 5 of property 9");
      checkpoint("UNRESOLVED");
      repeat (5)
        all_beat(1, 7, 0, 0, 1, 1);
      command(CMD_CLEAR_RUN);
      check_register(ADDR_STATUS, 0, "STATUS after clear_run");
      for (int p = 1; p < PROPS; p += 6)
        check_unit_state(p, "after clear_run");
      all_beat(1, 7, 0, 0, 1, 1);
      checkpoint("after clear_run");
      disable_all_units();
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: watchdog cases (review items 1, 2, R1, R2 and R4)
    // ---------------------------------------------------------------------------------------

    // Clears stop_req as soon as it rises, while the caller keeps sending beats
    bit stop_cleared;

    task clear_stop_when_raised();
      stop_cleared = 0;
      wait_stop();
      clear_stop();
      stop_cleared = 1;
    endtask

    // UNIT_BOUND lowered on one until unit with twelve obligations watched, eight in entries
    // and four in the queue. Before that, an until failure empties the watchdog while a word
    // fetched from the age queue is on its way, and the next beat allocates.
    task bound_on_one_unit(int p);
      int made_before[8];
      real rise_time;
      real latency;
      set_unit(p, 1, BOUND_OFF);
      made_before = model.made_count;

      // Until failure with a fetch in flight
      for (int i = 0; i < 10; i++)
        unit_beat(p, 1, 10 + i, 0, 0, 1, 1);
      unit_beat(p, 0, 0, 1, 10, 1, 0);
      unit_beat(p, 0, 0, 0, 0, 1, 0);
      unit_beat(p, 0, 0, 0, 0, 0, 0);
      for (int i = 0; i < 12; i++)
        unit_beat(p, 1, 50 + i, 0, 0, 1, 1);
      repeat (4)
        unit_beat(p, 0, 0, 0, 0, 1, 1);
      idle(20);
      expect_made("until failure with a fetch in flight", KIND_UNTIL, made_before[KIND_UNTIL], 1);
      clear_stop();

      // Tags 50 to 56 are past a bound of 8
      rise_time = -1.0;
      fork
        write_register(unit_address(p, LOC_UNIT_BOUND), 8);
        begin
          wait_access_started();
          for (int i = 0; i < 80 && !vif.stop_req; i++)
            @(negedge vif.clk);
          if (vif.stop_req)
            rise_time = vif.time_ns() - clk_period / 2.0;
        end
      join
      latency = (rise_time - access_ack_time) / clk_period;
      if (rise_time < 0)
        fail($sformatf("UNIT_BOUND of property %0d lowered: stop_req did not rise", p));
      else if (latency > 10.0)
        fail($sformatf("UNIT_BOUND of property %0d lowered: stop_req rose %0.1f cycles after the acknowledge, expected 10 at most",
                       p, latency));
      else
        $display("[watchdog] UNIT_BOUND of property %0d lowered: stop_req rose %0.1f cycles %s the acknowledge", p,
                 latency < 0 ? -latency : latency, latency < 0 ? "before" : "after");

      // Tags 57 to 61 fall overdue with later fairness events
      idle(20);
      repeat (6)
        unit_beat(p, 0, 0, 0, 0, 1, 1);
      idle(20);
      expect_made("bound lowered on one unit", KIND_OVERDUE, made_before[KIND_OVERDUE], 12);
      end_scenario($sformatf("bound lowered on property %0d", p));
      disable_unit(p);
    endtask

    task test_watchdog();
      int made_before[8];
      int last;
      int tag;
      int count;
      bit trigger;
      bit discharge;
      int discharge_tag;
      int refill_order[8];
      watchdog_cycles = 60000;
      directed_predicates();
      write_register(ADDR_CONTROL, 1);

      $display("[watchdog] review item 1: retired entries ahead of the oldest live obligation, cycle %0d", vif.cycle);
      set_all_units(0, 4);
      made_before = model.made_count;
      all_beat(1, 120, 0, 0, 1, 0);
      for (int i = 1; i <= 100; i++)
        all_beat(1, i, i > 1, i - 1, 1, 0);
      all_beat(1, 110, 1, 100, 1, 0);
      repeat (4)
        all_beat(0, 0, 0, 0, 1, 1);
      all_beat(0, 0, 1, 120, 1, 0);
      all_beat(0, 0, 0, 0, 1, 1);
      idle(30);
      expect_made("review item 1", KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
      expect_stop_latency("review item 1", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      end_scenario("review item 1");

      $display("[watchdog] review item 1, until-clear variant, cycle %0d", vif.cycle);
      set_all_units(1, 4);
      made_before = model.made_count;
      for (int i = 0; i < 127; i++)
        all_beat(1, i, 0, 0, 1, 0);
      all_beat(0, 0, 0, 0, 0, 0);
      all_beat(1, 127, 0, 0, 1, 0);
      fork
        clear_stop_when_raised();
        begin
          while (!stop_cleared)
            all_beat(0, 0, 0, 0, 1, 0);
          repeat (5)
            all_beat(0, 0, 0, 0, 1, 1);
        end
      join
      idle(30);
      expect_made("until-clear variant", KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
      expect_stop_latency("until-clear variant", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      end_scenario("review item 1 until-clear variant");

      $display("[watchdog] review item 2: a full queue keeps watching, cycle %0d", vif.cycle);
      set_all_units(0, 1000);
      made_before = model.made_count;
      all_beat(1, 120, 0, 0, 1, 1);
      last = -1;
      for (int b = 1; b <= 1212; b++) begin
        trigger = 1;
        discharge = last >= 0;
        discharge_tag = last;
        if (b == 200)
          tag = 121;
        else if (b == 300) begin
          trigger = 0;
          tag = 0;
          discharge = 1;
          discharge_tag = 120;
        end
        else
          tag = b % 100;
        all_beat(trigger, tag, discharge, discharge_tag < 0 ? 127 : discharge_tag, 1, 1);
        if (b == 200)
          last = -1;
        else if (b != 300)
          last = tag;
      end
      idle(30);
      expect_made("review item 2", KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
      expect_stop_latency("review item 2", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      end_scenario("review item 2");

      $display("[watchdog] review item R1: overdue tag 5 discharged after tag 9 took its slot, cycle %0d", vif.cycle);
      set_all_units(0, 20);
      made_before = model.made_count;
      fork
        clear_stop_when_raised();
        begin
          all_beat(1, 5, 0, 0, 1, 1);
          last = -1;
          for (int b = 1; b <= 127; b++) begin
            tag = 20 + b % 90;
            all_beat(1, tag, last >= 0, last < 0 ? 127 : last, 1, 1);
            last = tag;
          end
          all_beat(1, 9, 1, last, 1, 1);
          all_beat(0, 0, 1, 5, 1, 1);
          repeat (25)
            all_beat(0, 0, 0, 0, 1, 1);
        end
      join
      idle(30);
      expect_made("review item R1", KIND_OVERDUE, made_before[KIND_OVERDUE], 2 * 32);
      expect_stop_latency("review item R1, tag 9", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      end_scenario("review item R1");

      $display("[watchdog] review item R1: long-lived tag 5 discharged, cycle %0d", vif.cycle);
      set_all_units(0, 150);
      made_before = model.made_count;
      all_beat(1, 5, 0, 0, 1, 1);
      last = -1;
      for (int b = 1; b <= 127; b++) begin
        tag = 20 + b % 90;
        all_beat(1, tag, last >= 0, last < 0 ? 127 : last, 1, 1);
        last = tag;
      end
      all_beat(1, 9, 1, last, 1, 1);
      all_beat(0, 0, 1, 5, 1, 1);
      repeat (155)
        all_beat(0, 0, 0, 0, 1, 1);
      idle(30);
      expect_made("long-lived tag 5", KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
      expect_stop_latency("long-lived case, tag 9", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      end_scenario("review item R1, long-lived");

      $display("[watchdog] a free tag discharged just before a retirement that frees an entry, cycle %0d", vif.cycle);
      set_all_units(0, 10);
      made_before = model.made_count;
      all_beat(1, 120, 0, 0, 1, 0);
      last = 120;
      for (int b = 1; b < 120; b++) begin
        all_beat(1, b % 100, 1, last, 1, 0);
        last = b % 100;
      end
      all_beat(0, 0, 1, last, 1, 0);
      // Tags 100 to 107 fill the watchdog; 108 takes the slot of tag 120, 128 allocations later
      for (int i = 0; i < 10; i++)
        all_beat(1, 100 + i, 0, 0, 1, 0);
      all_beat(0, 0, 1, 120, 1, 0);
      all_beat(0, 0, 1, 100, 1, 0);
      repeat (12)
        all_beat(0, 0, 0, 0, 1, 1);
      idle(30);
      expect_made("free tag discharged", KIND_OVERDUE, made_before[KIND_OVERDUE], 9 * 32);
      expect_stop_latency("free tag discharged", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      end_scenario("free tag discharged before a fetch");

      $display("[watchdog] long-lived obligation discharged while the next in its slot is queued, cycle %0d", vif.cycle);
      set_all_units(0, 20);
      made_before = model.made_count;
      all_beat(1, 5, 0, 0, 1, 0);
      for (int i = 0; i < 7; i++)
        all_beat(1, 10 + i, 0, 0, 1, 0);
      last = -1;
      for (int b = 8; b < 128; b++) begin
        tag = 20 + b % 90;
        all_beat(1, tag, last >= 0, last < 0 ? 127 : last, 1, 0);
        last = tag;
      end
      all_beat(0, 0, 1, last, 1, 0);
      // Tag 9 wraps onto the slot of tag 5, which becomes long-lived, and waits in the queue
      all_beat(1, 9, 0, 0, 1, 0);
      all_beat(0, 0, 1, 5, 1, 0);
      repeat (22)
        all_beat(0, 0, 0, 0, 1, 1);
      idle(30);
      expect_made("long-lived discharged", KIND_OVERDUE, made_before[KIND_OVERDUE], 8 * 32);
      expect_stop_latency("long-lived discharged", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      end_scenario("long-lived discharged, queued successor");

      $display("[watchdog] review item R4: the oldest retires just before the next is overdue, cycle %0d", vif.cycle);
      set_all_units(0, 3);
      made_before = model.made_count;
      all_beat(1, 60, 0, 0, 1, 0);
      all_beat(1, 61, 0, 0, 1, 0);
      repeat (3)
        all_beat(0, 0, 0, 0, 1, 1);
      all_beat(0, 0, 1, 60, 1, 0);
      all_beat(0, 0, 0, 0, 1, 1);
      idle(30);
      expect_made("review item R4", KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
      expect_stop_latency("review item R4", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      end_scenario("review item R4");

      $display("[watchdog] two live slots at the queue wrap with a trigger every beat, cycle %0d", vif.cycle);
      set_all_units(0, 140);
      made_before = model.made_count;
      all_beat(1, 70, 0, 0, 1, 0);
      all_beat(1, 71, 0, 0, 1, 0);
      last = -1;
      for (int b = 2; b <= 160; b++) begin
        tag = b % 60;
        all_beat(1, tag, last >= 0, last < 0 ? 127 : last, 1, 1);
        last = tag;
        if (b == 131) begin
          idle(16);
          check_unit_state(18, "two long-lived");
          check_unit_state(31, "two long-lived");
        end
      end
      idle(30);
      expect_made("queue wrap", KIND_OVERDUE, made_before[KIND_OVERDUE], 2 * 32);
      expect_stop_latency("long-lived pair", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      check_unit_state(18, "after the long-lived pair");
      end_scenario("queue wrap");

      $display("[watchdog] OVERDUE in allocation order after entries are reused, cycle %0d", vif.cycle);
      set_all_units(0, 2);
      made_before = model.made_count;
      foreach (overdue_log[p])
        overdue_log[p].delete();
      overdue_logging = 1;
      for (int i = 0; i < 4; i++)
        all_beat(1, 40 + i, 0, 0, 1, 0);
      // Free the first and third entries, then refill them with newer obligations
      all_beat(0, 0, 1, 40, 1, 0);
      all_beat(0, 0, 1, 42, 1, 0);
      all_beat(1, 44, 0, 0, 1, 0);
      all_beat(1, 45, 0, 0, 1, 0);
      repeat (3)
        all_beat(0, 0, 0, 0, 1, 1);
      wait_quiet();
      overdue_logging = 0;
      expect_made("reused entries", KIND_OVERDUE, made_before[KIND_OVERDUE], 4 * 32);
      expect_stop_latency("reused entries", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      count = errors;
      for (int p = 0; p < PROPS; p++) begin
        string order_text;
        order_text = "";
        foreach (overdue_log[p][i])
          order_text = {order_text, $sformatf(" %0d", overdue_log[p][i])};
        if (order_text != " 41 43 44 45")
          fail($sformatf("reused entries: property %0d issued OVERDUE for tags%s, expected 41 43 44 45",
                         p, order_text));
      end
      if (errors == count)
        $display("[watchdog] reused entries: every property issued OVERDUE for tags 41 43 44 45 in that order");
      end_scenario("OVERDUE order after reused entries");

      $display("[watchdog] OVERDUE in allocation order after entries are refilled downwards, cycle %0d", vif.cycle);
      set_all_units(0, 16);
      foreach (overdue_log[p])
        overdue_log[p].delete();
      overdue_logging = 1;
      for (int i = 0; i < 8; i++)
        all_beat(1, 80 + i, 0, 0, 1, 1);
      // Replace tags 86 down to 80 one at a time. Each new obligation takes a freed entry below
      // entries that hold older obligations, so every pair of entries has its younger one lower.
      for (int i = 6; i >= 0; i--) begin
        all_beat(0, 0, 1, 80 + i, 1, 0);
        all_beat(1, 90 + i, 0, 0, 1, 1);
      end
      // Age tag 87 to the bound
      repeat (9)
        all_beat(0, 0, 0, 0, 1, 1);

      // Make one obligation overdue per fairness event, tag 87 first
      refill_order = '{87, 96, 95, 94, 93, 92, 91, 90};
      count = errors;
      foreach (refill_order[i]) begin
        made_before = model.made_count;
        all_beat(0, 0, 0, 0, 1, 1);
        wait_quiet();
        expect_made($sformatf("refilled entries, event %0d", i), KIND_OVERDUE, made_before[KIND_OVERDUE], 32);
        if (i == 0)
          expect_stop_latency("refilled entries", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
        for (int p = 0; p < PROPS; p++) begin
          if (overdue_log[p].size() != i + 1 || overdue_log[p][i] != refill_order[i]) begin
            string order_text;
            order_text = "";
            foreach (overdue_log[p][j])
              order_text = {order_text, $sformatf(" %0d", overdue_log[p][j])};
            fail($sformatf("refilled entries: property %0d issued OVERDUE for tags%s by event %0d, expected %0d last",
                           p, order_text, i, refill_order[i]));
          end
        end
      end
      overdue_logging = 0;
      if (errors == count)
        $display("[watchdog] refilled entries: every property issued OVERDUE for tags 87 96 95 94 93 92 91 90, one an event");
      end_scenario("OVERDUE order after entries refilled downwards");

      $display("[watchdog] a fetched obligation turns long-lived at its own slot, cycle %0d", vif.cycle);
      set_all_units(0, 1000);
      for (int i = 0; i < 9; i++)
        all_beat(1, i, 0, 0, 1, 0);
      // Tag 8 waits in the queue and is fetched into the entry that tag 0 frees
      for (int i = 0; i < 8; i++)
        all_beat(0, 0, 1, i, 1, 0);
      last = -1;
      for (int b = 9; b <= 136; b++) begin
        tag = 20 + b % 90;
        all_beat(1, tag, last >= 0, last < 0 ? 127 : last, 1, 0);
        last = tag;
        // The tail is back on the slot of tag 0, which retired, and then on the slot of tag 8
        if (b == 128 || b == 136) begin
          idle(16);
          for (int p = 0; p < PROPS; p++) begin
            if (p % 4 == 2 || p < 4)
              check_unit_state(p, b == 128 ? "slot of tag 0 reused" : "slot of tag 8 reused");
          end
        end
      end
      all_beat(0, 0, 1, last, 1, 0);
      all_beat(0, 0, 1, 8, 1, 0);
      end_scenario("fetched obligation turns long-lived");
      disable_all_units();

      $display("[watchdog] thirteen obligations watched at once, reported one a fairness event, cycle %0d", vif.cycle);
      set_all_units(0, 12);
      made_before = model.made_count;
      for (int i = 0; i < 20; i++)
        all_beat(1, 30 + i, 0, 0, 1, 1);
      for (int i = 0; i < 14; i++) begin
        all_beat(0, 0, 0, 0, 1, 1);
        idle(40);
      end
      expect_made("queue fetches", KIND_OVERDUE, made_before[KIND_OVERDUE], 20 * 32);
      end_scenario("queue fetches");

      $display("[watchdog] bound written with obligations pending, cycle %0d", vif.cycle);
      set_all_units(0, BOUND_OFF);
      made_before = model.made_count;
      for (int i = 0; i < 12; i++)
        all_beat(1, 60 + i, 0, 0, 1, 1);
      idle(20);
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 5 + u);
      idle(60);
      repeat (10) begin
        all_beat(0, 0, 0, 0, 1, 1);
        idle(40);
      end
      expect_made("bound written", KIND_OVERDUE, made_before[KIND_OVERDUE], 12 * 32);
      end_scenario("bound written with obligations pending");
      disable_all_units();

      $display("[watchdog] bound lowered on one unit after an until failure with a fetch in flight, cycle %0d", vif.cycle);
      bound_on_one_unit(1);
      bound_on_one_unit(23);
      bound_on_one_unit(30);

      $display("[watchdog] review item R2: one fairness event makes ten obligations overdue, cycle %0d", vif.cycle);
      set_unit(16, 0, 0);
      made_before = model.made_count;
      for (int i = 0; i < 10; i++)
        unit_beat(16, 1, 40 + i, 0, 0, 1, 0);
      unit_beat(16, 0, 0, 0, 0, 1, 1);
      unit_beat(16, 0, 0, 0, 0, 1, 0);
      unit_beat(16, 0, 0, 0, 0, 1, 0);
      unit_beat(16, 0, 0, 1, 49, 1, 0);
      idle(40);
      expect_made("review item R2", KIND_OVERDUE, made_before[KIND_OVERDUE], 10);
      expect_stop_latency("review item R2", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      count = 0;
      foreach (model.received[record]) begin
        if (int'(record[71:69]) == KIND_OVERDUE && int'(record[68:64]) == 16)
          count += model.received[record];
      end
      if (count != 10)
        fail($sformatf("review item R2: %0d OVERDUE records of property 16 came out, expected 10", count));
      end_scenario("review item R2");
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: report drops (review item 4)
    // ---------------------------------------------------------------------------------------

    task test_drops();
      int made_before[8];
      bit [511:0] vector;
      watchdog_cycles = 40000;
      directed_predicates();
      for (int u = 0; u < 4; u++) begin
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_TAGS), unit_tags_value(2 * u, 2 * u + 1));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL),
                       unit_ctrl_value(1, 1, P_TRIG, P_DIS, P_HOLD, P_FAIR));
      end

      $display("[drops] every until unit failing in every beat for 20 beats, cycle %0d", vif.cycle);
      made_before = model.made_count;
      for (int i = 0; i < 20; i++)
        send_beat(control_vector(1, 0, 0, 0));
      idle(20);
      expect_made("until flood", KIND_UNTIL, made_before[KIND_UNTIL], 640);
      checkpoint("until flood");

      $display("[drops] OVERDUE, DUPLICATE and UNTIL with DUPLICATE in every beat, cycle %0d", vif.cycle);
      command(CMD_CLEAR_RUN);
      write_register(broadcast_address(LOC_UNIT_BOUND), 0);
      write_register(broadcast_address(8 + LOC_UNIT_BOUND), 0);
      write_register(broadcast_address(16 + LOC_UNIT_BOUND), 32'(BOUND_OFF));
      write_register(broadcast_address(24 + LOC_UNIT_BOUND), 32'(BOUND_OFF));
      for (int u = 0; u < 3; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL),
                       unit_ctrl_value(1, 0, P_TRIG, P_DIS, P_HOLD, P_FAIR));
      made_before = model.made_count;
      for (int i = 0; i < 20; i++) begin
        vector = control_vector(1, 0, i % 2 == 0, 1);
        put_tag(vector, 0, i);
        put_tag(vector, 2, 64 + i);
        put_tag(vector, 4, 5);
        put_tag(vector, 6, 9);
        send_beat(vector);
      end
      idle(20);
      expect_made("overdue flood", KIND_OVERDUE, made_before[KIND_OVERDUE], 16 * 19);
      expect_made("duplicate flood", KIND_DUPLICATE, made_before[KIND_DUPLICATE], 8 * 19 + 8 * 10);
      drain_and_wait("flood drain");
      checkpoint("mixed flood");
      command(CMD_CLEAR_RUN);

      $display("[drops] AGE_OVERFLOW in every other beat, cycle %0d", vif.cycle);
      for (int u = 0; u < 4; u++) begin
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 32'(BOUND_OFF));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL),
                       unit_ctrl_value(1, 0, P_TRIG, P_DIS, P_HOLD, P_FAIR));
      end
      made_before = model.made_count;
      for (int t = 0; t < 128; t++) begin
        vector = control_vector(1, 0, 1, 0);
        for (int u = 0; u < 4; u++)
          put_tag(vector, 2 * u, t);
        send_beat(vector);
      end
      for (int j = 0; j < 24; j++) begin
        vector = control_vector(0, 1, 1, 0);
        for (int u = 0; u < 4; u++)
          put_tag(vector, 2 * u + 1, 127 - j);
        send_beat(vector);
        vector = control_vector(1, 0, 1, 0);
        for (int u = 0; u < 4; u++)
          put_tag(vector, 2 * u, 127 - j);
        send_beat(vector);
      end
      idle(20);
      expect_made("overflow flood", KIND_OVERFLOW, made_before[KIND_OVERFLOW], 32 * 20);
      checkpoint("overflow flood");
      command(CMD_CLEAR_RUN);
      checkpoint("after clear_run");
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: registers
    // ---------------------------------------------------------------------------------------

    // Counters at full counting rate: each _LO/_HI pair lies between two snapshots, also when
    // bit 32 changes between the two reads (review item 17)
    task check_between(string label, longint low, longint value, longint high);
      if (value < low || value > high)
        fail($sformatf("%s read %012h outside the snapshots %012h and %012h", label, value, low, high));
    endtask

    task counter_reads_at_full_rate();
      longint first[5];
      longint second[5];
      longint live[3];
      bit [31:0] low_word[3];
      bit [31:0] high_word[3];
      int counters[3];
      int base;
      bit traffic_done;
      counters = '{CNT_TRIGGERS, CNT_DISCHARGES, CNT_BEATS};
      flow_predicates();
      for (int u = 0; u < 4; u++) begin
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_TAGS), unit_tags_value(2 * u, 2 * u + 1));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), unit_ctrl_value(1, 0, 0, 0, 1, 2));
      end
      preset_counter(CNT_TRIGGERS, 48'h0_FFFF_FFFF - 48'(32 * 60));
      preset_counter(CNT_DISCHARGES, 48'h0_FFFF_FFFF - 48'(32 * 40));
      preset_counter(CNT_BEATS, 48'h0_FFFF_FFFF - 48'd70);
      flow_reset(8, 24);
      base = beats_sent;
      traffic_done = 0;
      fork
        begin
          while (!traffic_done)
            flow_beat();
        end
        begin
          wait_beats(base + 4);
          read_snapshot(first, 5'b01011);
          foreach (counters[i])
            read_register(ADDR_COUNTERS + 16'(2 * counters[i]), low_word[i]);
          wait_beats(base + 130);
          foreach (counters[i])
            read_register(ADDR_COUNTERS + 16'(2 * counters[i] + 1), high_word[i]);
          read_snapshot(second, 5'b01011);
          foreach (counters[i]) begin
            check_between($sformatf("counter %0d across bit 32", counters[i]), first[counters[i]],
                          longint'({high_word[i][15:0], low_word[i]}), second[counters[i]]);
            if (second[counters[i]] < 64'h1_0000_0000)
              fail($sformatf("counter %0d did not pass bit 32 during the test", counters[i]));
          end
          read_snapshot(first, 5'b01011);
          foreach (counters[i])
            read_counter(counters[i], 0, live[i]);
          read_snapshot(second, 5'b01011);
          foreach (counters[i])
            check_between($sformatf("counter %0d", counters[i]), first[counters[i]], live[i],
                          second[counters[i]]);
          $display("[registers] TRIGGERS %012h <= %012h <= %012h", first[0],
                   live[0], second[0]);
          traffic_done = 1;
        end
      join
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), 0);
      checkpoint("full-rate counters");
      command(CMD_CLEAR_RUN);
    endtask

    // Every counter is preset below a carry into its top byte, or below its wrap, and counted
    // across it by the flow's allocations and retirements, until failures and beats while drained
    task counters_across(bit [47:0] boundary, string label);
      bit [47:0] start[5];
      start = '{boundary - 48'(32 * 24), boundary - 48'(32 * 12), boundary - 48'd24, boundary - 48'd40,
                boundary - 48'd16};
      flow_predicates();
      for (int u = 0; u < 4; u++) begin
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_TAGS), unit_tags_value(2 * u, 2 * u + 1));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 32'(BOUND_OFF));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), unit_ctrl_value(1, u == 0, 0, 0, 1, 2));
      end
      checkpoint({label, ", before the presets"});
      for (int i = 0; i < 5; i++)
        preset_counter(i, start[i]);

      // Drop hold in every sixteenth beat, so that the until units fail
      flow_reset(4, 12);
      for (int i = 0; i < 80; i++) begin
        flow_hold = i % 16 != 8;
        flow_beat();
      end
      flow_hold = 1;
      idle(30);
      checkpoint(label);

      // Count beats while drained
      drain_and_wait({label, ", drain"});
      repeat (40)
        send_beat(random_vector());
      idle(30);
      checkpoint({label, ", drained"});
      for (int i = 0; i < 5; i++) begin
        if (((counter_value[i] - longint'(boundary)) & 64'hFFFF_FFFF_FFFF) > 64'hFFFF)
          fail($sformatf("%s: counter %0d reads %012h, it did not pass %012h", label, i, counter_value[i],
                         boundary));
      end
      $display("[registers] %s: TRIGGERS %012h, VIOLATIONS %012h, NOT_CHECKED %012h", label, counter_value[0],
               counter_value[2], counter_value[4]);
      command(CMD_CLEAR_RUN);
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), 0);
    endtask

    // A write while beats flow applies from a beat between request and acknowledge
    task configuration_while_beats_flow(bit slice_register);
      int total;
      int early;
      int late;
      longint triggers_before;
      longint discharges_before;
      longint value;
      bit [511:0] vector;
      int p;
      p = 12;
      total = 120;
      write_register(ADDR_PRED + 20, 32'h8000_8000);
      write_register(ADDR_PRED + P_TRUE, 0);
      set_unit(p, 0, BOUND_OFF, 1, slice_register ? P_TRUE : 20, P_TRUE, P_HOLD, P_FAIR);
      read_counter(CNT_TRIGGERS, 0, triggers_before);
      read_counter(CNT_DISCHARGES, 0, discharges_before);
      model.units_suspended = 1;
      beat_log.delete();
      beat_log_cycle.delete();
      beat_logging = 1;
      fork
        begin
          for (int i = 0; i < total; i++) begin
            vector = unit_vector(p, 0, i % 64, 0, (i + 60) % 64, 1, 0);
            vector[16 * 20 + 15] = 1;
            send_beat(vector);
          end
        end
        begin
          wait_beats(1);
          idle(30);
          if (slice_register)
            write_register(unit_address(p, LOC_UNIT_CTRL), unit_ctrl_value(0, 0, P_TRUE, P_TRUE, P_HOLD, P_FAIR));
          else
            write_register(ADDR_PRED + 20, 32'h0000_8000);
        end
      join
      beat_logging = 0;
      early = 0;
      late = 0;
      foreach (beat_log_cycle[i]) begin
        if (beat_log_cycle[i] < access_request_cycle)
          early++;
        if (beat_log_cycle[i] <= access_ack_cycle)
          late++;
      end
      idle(40);
      read_counter(CNT_TRIGGERS, 0, value);
      value -= triggers_before;
      if (value < early || value > late)
        fail($sformatf("%s written while beats flow: %0d beats used the old value, expected %0d to %0d",
                       slice_register ? "UNIT_CTRL" : "PRED", value, early, late));
      else
        $display("[registers] %s written while beats flow: switched after beat %0d (request %0d, acknowledge %0d)",
                 slice_register ? "UNIT_CTRL" : "PRED", value, early, late);
      model.triggers += value;
      triggers_before = value;
      read_counter(CNT_DISCHARGES, 0, value);
      value -= discharges_before;
      if (value != (triggers_before > 4 ? triggers_before - 4 : 0) + (slice_register ? 0 : 4) * (triggers_before >= 4))
        fail($sformatf("DISCHARGES %0d after %0d allocations", value, triggers_before));
      model.discharges += value;
      model.units_suspended = 0;
      model.clear_units(vif.cycle);
      command(CMD_CLEAR_RUN);
      disable_unit(p);
    endtask

    // clear_stop meets an UNTIL whose stop edge is d cycles after the clear's own edge
    int clear_fall = -1;
    int until_latency = UNTIL_LATENCY;

    task clear_stop_trial(bit with_violation, int rise, output bit history[160]);
      int start;
      int target;
      bit aligned;
      unit_beat(30, 1, 1, 0, 0, 1, 0);
      unit_beat(30, 0, 0, 0, 0, 0, 0);
      idle(14);
      if (!vif.stop_req)
        fail("clear_stop trial: stop_req did not rise");
      unit_beat(30, 1, 2, 0, 0, 1, 0);
      idle(4);
      @(negedge vif.reg_clk);
      start = vif.cycle;
      aligned = 1;
      fork
        clear_stop();
        begin
          if (with_violation) begin
            target = start + 4 + rise - until_latency + 1;
            if (target - 2 < vif.cycle) begin
              fail($sformatf("clear_stop trial cannot place its beat (rise %0d)", rise));
              aligned = 0;
            end
            else begin
              while (vif.cycle < target - 2)
                @(negedge vif.clk);
              send_beat(unit_vector(30, 0, 0, 0, 0, 0, 0));
            end
          end
        end
        begin
          @(negedge vif.clk);
          while (vif.cycle < start + 4)
            @(negedge vif.clk);
          for (int i = 0; i < 160; i++) begin
            history[i] = vif.stop_req;
            @(negedge vif.clk);
          end
        end
      join
      if (access_request_cycle != start + 4)
        fail($sformatf("clear_stop trial: request at cycle %0d, expected %0d", access_request_cycle,
                       start + 4));
    endtask

    task clear_stop_collision();
      bit history[160];
      int fall;
      set_unit(30, 1, BOUND_OFF);
      write_register(ADDR_CONTROL, 1);
      unit_beat(30, 1, 1, 0, 0, 1, 0);
      unit_beat(30, 0, 0, 0, 0, 0, 0);
      idle(14);
      until_latency = last_stop_latency;
      clear_stop();
      clear_stop_trial(0, 0, history);
      fall = -1;
      for (int i = 0; i < 160; i++) begin
        if (!history[i] && fall < 0)
          fall = i;
      end
      if (fall < 0) begin
        fail("clear_stop did not lower stop_req");
        return;
      end
      $display("[registers] clear_stop lowers stop_req %0d cycles after the request", fall);
      for (int d = -1; d <= 2; d++) begin
        clear_stop_trial(1, fall + d, history);
        for (int i = fall > 0 ? fall - 1 : 0; i < 150; i++) begin
          bit expected;
          if (i < fall)
            expected = 1;
          else if (d <= -1)
            expected = 0;
          else
            expected = i >= fall + d;
          if (history[i] != expected) begin
            fail($sformatf("clear_stop with a violation %0d cycles after its edge: stop_req %0d at %0d, expected %0d",
                           d, history[i], i, expected));
            break;
          end
        end
        clear_stop();
      end
      check_register(ADDR_STATUS, 0, "STATUS after the clear_stop trials");
      disable_unit(30);
      checkpoint("clear_stop collisions");
    endtask

    task test_registers();
      longint preset_value;
      bit [31:0] snap_high;
      bit [31:0] values[32];
      bit [31:0] value;
      bit [15:0] unmapped[$];
      watchdog_cycles = 120000;

      $display("[registers] reset values, cycle %0d", vif.cycle);
      check_register(ADDR_ID, ID_VALUE, "ID");
      check_register(ADDR_CONTROL, 0, "CONTROL");
      check_register(ADDR_COMMAND, 0, "COMMAND");
      check_register(ADDR_STATUS, 0, "STATUS");
      check_register(ADDR_STOP_MASK, 32'hFFFF_FFFF, "STOP_MASK");
      check_register(ADDR_RSTAT, 1, "RSTAT");
      for (int k = 0; k < 32; k += 5)
        check_register(ADDR_PRED + 16'(k), 0, $sformatf("PRED[%0d]", k));
      check_counters("reset values");
      check_register(ADDR_SNAP, 0, "SNAP_TRIGGERS_LO");
      check_register(ADDR_SNAP + 9, 0, "SNAP_NOT_CHECKED_HI");
      for (int u = 0; u < 4; u += 3) begin
        for (int r = 0; r < 5; r++)
          check_model_register(unit_address(u, 8'(r)), $sformatf("unit %0d register %0d", u, r));
      end
      for (int k = 0; k < 4; k++)
        check_register(slice_address(0, LOC_DROP + 8'(k)), 0, "DROP");
      check_register(slice_address(0, LOC_SLICE_STATUS), 0, "SLICE_STATUS");
      check_register(slice_address(0, LOC_BEAT_LO), 0, "BEAT_LO");
      check_register(slice_address(0, LOC_BEAT_HI), 0, "BEAT_HI");
      for (int m = 0; m < 8; m += 7)
        check_register(slice_address(0, LOC_BIST_RESULT + 8'(m)), 0, "BIST_RESULT");
      for (int s = 1; s < SLICES; s++) begin
        if (s % 2 == 0)
          check_model_register(unit_address(4 * s + s % 4, LOC_UNIT_BOUND), "UNIT_BOUND");
        else
          check_model_register(unit_address(4 * s + (s + 1) % 4, LOC_UNIT_CTRL), "UNIT_CTRL");
      end

      $display("[registers] read-write registers, cycle %0d", vif.cycle);
      for (int k = 0; k < 32; k++) begin
        values[k] = 32'(random64());
        write_register(ADDR_PRED + 16'(k), values[k]);
      end
      for (int k = 0; k < 32; k += 2)
        check_register(ADDR_PRED + 16'(k), values[k], $sformatf("PRED[%0d]", k));
      write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
      check_register(ADDR_CONTROL, 1, "CONTROL");
      write_register(ADDR_CONTROL, 0);
      check_register(ADDR_CONTROL, 0, "CONTROL");
      write_register(ADDR_STOP_MASK, 32'h5A3C_96E1);
      check_register(ADDR_STOP_MASK, 32'h5A3C_96E1, "STOP_MASK");
      for (int u = 0; u < 4; u += 3) begin
        write_register(unit_address(12 + u, LOC_UNIT_CTRL), 32'(random64()) & ~32'h1);
        write_register(unit_address(12 + u, LOC_UNIT_TAGS), 32'(random64()));
        write_register(unit_address(12 + u, LOC_UNIT_BOUND), 32'(random64()));
      end
      for (int u = 0; u < 4; u += 3) begin
        for (int r = 0; r < 5; r++)
          check_model_register(unit_address(12 + u, 8'(r)), $sformatf("unit %0d register %0d", 12 + u, r));
      end
      write_register(slice_address(3, LOC_BEAT_LO), 32'hFFFF_FFFF);
      write_register(slice_address(3, LOC_BEAT_HI), 32'hFFFF_FFFF);
      check_register(slice_address(3, LOC_BEAT_LO), 32'hFFFF_FFFF, "BEAT_LO");
      check_register(slice_address(3, LOC_BEAT_HI), 1, "BEAT_HI");
      write_register(slice_address(3, LOC_BEAT_LO), 0);
      write_register(slice_address(3, LOC_BEAT_HI), 0);
      for (int s = 0; s < SLICES; s++)
        write_register(unit_address(4 * s + 1, LOC_UNIT_BOUND), 32'h100 + 32'(s));
      for (int s = 0; s < SLICES; s++)
        check_model_register(unit_address(4 * s + 1, LOC_UNIT_BOUND), $sformatf("slice %0d UNIT_BOUND", s));

      $display("[registers] statistic counters loaded by _HI then _LO, cycle %0d", vif.cycle);
      for (int pattern = 0; pattern < 2; pattern++) begin
        for (int i = 0; i < 5; i++)
          preset_counter(i, counter_pattern(pattern, i));
        for (int i = 0; i < 5; i++) begin
          read_counter(i, 0, preset_value);
          if (preset_value != counter_pattern(pattern, i))
            fail($sformatf("counter %0d reads %012h after a preset to %012h", i, preset_value,
                           counter_pattern(pattern, i)));
        end
        command(CMD_SNAPSHOT);
        for (int i = 0; i < 5; i++) begin
          read_counter(i, 1, preset_value);
          if (preset_value != counter_pattern(pattern, i))
            fail($sformatf("snapshot of counter %0d reads %012h, expected %012h", i, preset_value,
                           counter_pattern(pattern, i)));
        end
      end
      for (int i = 0; i < 5; i++)
        preset_counter(i, 0);
      check_counters("counters preset to 0");

      $display("[registers] read-only, write-only and write-1-to-clear registers, cycle %0d", vif.cycle);
      write_register(ADDR_ID, 32'hFFFF_FFFF);
      write_register(ADDR_STATUS, 32'hFFFF_FFFF);
      read_register(ADDR_SNAP + 1, snap_high);
      write_register(ADDR_SNAP + 1, 32'hFFFF_FFFF);
      write_register(unit_address(21, LOC_UNIT_FAIR), 32'hFFFF_FFFF);
      write_register(unit_address(21, LOC_UNIT_STATUS), 32'hFFFF_FFFF);
      write_register(slice_address(5, LOC_DROP + 1), 32'hFFFF_FFFF);
      write_register(slice_address(5, LOC_SLICE_STATUS), 32'hFFFF_FFFF);
      write_register(slice_address(5, LOC_BIST_RESULT + 3), 32'hFFFF_FFFF);
      check_register(ADDR_ID, ID_VALUE, "ID after a write");
      check_register(ADDR_STATUS, 0, "STATUS after a write");
      check_register(ADDR_SNAP + 1, snap_high, "SNAP after a write");
      check_unit_state(21, "after a write");
      check_register(slice_address(5, LOC_DROP + 1), 0, "DROP_OVERDUE after a write");
      check_register(slice_address(5, LOC_SLICE_STATUS), 0, "SLICE_STATUS after a write");
      check_register(slice_address(5, LOC_BIST_RESULT + 3), 0, "BIST_RESULT after a write");
      command(CMD_SNAPSHOT);
      check_register(ADDR_COMMAND, 0, "COMMAND after a snapshot");
      write_register(ADDR_RSTAT, 0);
      check_register(ADDR_RSTAT, 1, "RSTAT after writing 0");
      write_register(ADDR_RSTAT, 2);
      check_register(ADDR_RSTAT, 1, "RSTAT after writing 1 to the read-only bit");
      write_register(ADDR_RSTAT, 1);
      check_register(ADDR_RSTAT, 0, "RSTAT after writing 1");
      write_register(broadcast_address(LOC_UNIT_BOUND + 16), 32'h0012_3456);
      check_register(broadcast_address(LOC_UNIT_BOUND + 16), 0, "broadcast window read");
      for (int s = 0; s < SLICES; s++)
        check_model_register(unit_address(4 * s + 2, LOC_UNIT_BOUND), $sformatf("slice %0d broadcast UNIT_BOUND", s));

      $display("[registers] unmapped addresses, cycle %0d", vif.cycle);
      unmapped = '{16'h0006, 16'h0009, 16'h004A, 16'h005A, 16'h0067, 16'h007F, 16'h0800, 16'h1005,
                   16'h1024, 16'h1029, 16'h102C, 16'h1038, 16'h1780, 16'h1900, 16'hC002};
      foreach (unmapped[i])
        write_register(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i])
        check_register(unmapped[i], 0, "unmapped address");
      check_register(ADDR_STATUS, 0, "STATUS after unmapped writes");
      check_register(ADDR_CONTROL, 0, "CONTROL after unmapped writes");
      check_register(ADDR_STOP_MASK, 32'h5A3C_96E1, "STOP_MASK after unmapped writes");
      check_register(ADDR_PRED + 0, values[0], "PRED[0] after unmapped writes");
      check_register(ADDR_PRED + 31, values[31], "PRED[31] after unmapped writes");
      check_register(ADDR_RSTAT, 0, "RSTAT after unmapped writes");
      for (int r = 0; r < 3; r++) begin
        check_model_register(unit_address(0, 8'(r)), "unit 0 after unmapped writes");
        check_model_register(unit_address(31, 8'(r)), "unit 31 after unmapped writes");
      end
      check_model_register(slice_address(0, LOC_BEAT_LO), "BEAT_LO after unmapped writes");
      write_register(ADDR_STOP_MASK, 32'hFFFF_FFFF);
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 32'(BOUND_OFF));

      $display("[registers] counter reads at full counting rate, cycle %0d", vif.cycle);
      counter_reads_at_full_rate();

      $display("[registers] counters across bit 40 and across their wrap, cycle %0d", vif.cycle);
      counters_across(48'h0100_0000_0000, "counters across bit 40");
      counters_across(48'h0, "counters across the wrap");

      $display("[registers] configuration written while beats flow, cycle %0d", vif.cycle);
      configuration_while_beats_flow(0);
      configuration_while_beats_flow(1);
      checkpoint("configuration while beats flow");

      $display("[registers] clear_stop colliding with a violation, cycle %0d", vif.cycle);
      directed_predicates();
      clear_stop_collision();
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: drain
    // ---------------------------------------------------------------------------------------

    // Unresolved records of an abandoned drain may or may not come out
    function void unresolved_optional();
      bit [71:0] records[$];
      foreach (model.expected[record]) begin
        if (int'(record[71:69]) == KIND_UNRESOLVED)
          records.push_back(record);
      end
      foreach (records[i]) begin
        if (model.optional.exists(records[i]))
          model.optional[records[i]] += model.expected[records[i]];
        else
          model.optional[records[i]] = model.expected[records[i]];
        model.expected.delete(records[i]);
      end
    endfunction

    task test_drain();
      bit [31:0] status;
      bit [31:0] ignored;
      bit [32:0] saved_beat[SLICES];
      longint saved[4];
      longint beats_value;
      longint not_checked_value;
      int base;
      int checked;
      int unresolved_at_done;
      bit done_seen;
      watchdog_cycles = 60000;
      flow_predicates();
      for (int p = 0; p < PROPS; p++)
        write_register(unit_address(p, LOC_UNIT_TAGS), unit_tags_value(2 * p, 2 * p + 1));
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), unit_ctrl_value(1, 0, 0, 0, 1, 2));
      write_register(ADDR_CONTROL, 1);

      $display("[drain] drain issued while the workload runs (review item 15), cycle %0d", vif.cycle);
      flow_reset(8, 24);
      saved[0] = model.triggers;
      saved[1] = model.discharges;
      saved[2] = model.beats;
      saved[3] = model.not_checked;
      saved_beat = model.beat_number;
      beat_log.delete();
      beat_log_cycle.delete();
      beat_logging = 1;
      base = beats_sent;
      done_seen = 0;
      fork
        begin
          for (int i = 0; i < 600; i++)
            flow_beat();
        end
        begin
          wait_beats(base + 350);
          foreach (unresolved_last_tag[p])
            unresolved_last_tag[p] = -1;
          access(1, ADDR_COMMAND, CMD_DRAIN, ignored);
          read_status(status);
          if (!status[ST_DRAIN_ACTIVE] && !status[ST_DRAIN_DONE])
            fail($sformatf("STATUS %08h after the drain command shows no drain", status));
          while (!status[ST_DRAIN_DONE] && vif.cycle < access_ack_cycle + 20000)
            read_status(status);
          unresolved_at_done = received_unresolved_since_drain();
          done_seen = status[ST_DRAIN_DONE];
        end
      join
      beat_logging = 0;
      if (!done_seen)
        fail("the drain issued while beats arrive never finished");
      wait_quiet();
      read_counter(CNT_BEATS, 0, beats_value);
      read_counter(CNT_NOT_CHECKED, 0, not_checked_value);
      checked = int'((beats_value - saved[2]) - (not_checked_value - saved[3]));
      $display("[drain] %0d beats checked before the drain, %0d not checked", checked,
               not_checked_value - saved[3]);
      if (beats_value - saved[2] != 600 || checked < 350 || checked >= 600)
        fail($sformatf("BEATS advanced by %0d with %0d checked, expected 600 and 350 to 599",
                       beats_value - saved[2], checked));
      else begin
        // Replay the checked beats from the start of the phase, then drain the model
        model.expected.delete();
        model.optional.delete();
        model.triggers = saved[0];
        model.discharges = saved[1];
        model.beats = saved[2];
        model.not_checked = saved[3];
        model.beat_number = saved_beat;
        for (int p = 0; p < PROPS; p++) begin
          model.clear_unit(p, vif.cycle, 0);
          model.fairness[p] = 0;
        end
        model.checking = 1;
        for (int i = 0; i < 600; i++) begin
          if (i == checked)
            model.drain();
          model.beat(beat_log[i], beat_log_cycle[i] - 1);
        end
        drained = 1;
        if (unresolved_at_done != model.expected_count(KIND_UNRESOLVED))
          fail($sformatf("drain_done seen with %0d of %0d UNRESOLVED records out", unresolved_at_done,
                         model.expected_count(KIND_UNRESOLVED)));
        checkpoint("drain under load");
      end

      $display("[drain] beats while drained, then clear_run, cycle %0d", vif.cycle);
      for (int i = 0; i < 50; i++)
        flow_beat();
      idle(20);
      read_status(status);
      if ((status & ~32'h2) != 32'h4)
        fail($sformatf("STATUS %08h while drained, expected drain_done", status));
      read_register(slice_address(6, LOC_SLICE_STATUS), status);
      if ((status & ~32'h2) != 32'h1)
        fail($sformatf("SLICE_STATUS %08h while drained, expected drain_done", status));
      command(CMD_CLEAR_RUN);
      check_register(ADDR_STATUS, 0, "STATUS after clear_run");
      check_register(slice_address(6, LOC_SLICE_STATUS), 0, "SLICE_STATUS after clear_run");
      for (int p = 3; p < PROPS; p += 7)
        check_unit_state(p, "after clear_run");
      checkpoint("drained");

      $display("[drain] clean run after clear_run, cycle %0d", vif.cycle);
      write_register(broadcast_address(8 + LOC_UNIT_BOUND), 40);
      write_register(unit_address(10, LOC_UNIT_CTRL), unit_ctrl_value(1, 1, 0, 0, 1, 2));
      flow_reset(8, 20);
      for (int i = 0; i < 300; i++) begin
        flow_hold = i != 150;
        if (i == 200)
          flow_keep_tag[13] = flow_order[13][flow_order[13].size() - 1];
        flow_beat();
      end
      idle(30);
      clear_stop();
      drain_and_wait("clean run drain");
      checkpoint("clean run");
      command(CMD_CLEAR_RUN);

      $display("[drain] clear_run during a drain, cycle %0d", vif.cycle);
      flow_reset(16, 32);
      for (int i = 0; i < 200; i++)
        flow_beat();
      idle(30);
      checkpoint("before the abandoned drain");
      command(CMD_DRAIN);
      unresolved_optional();
      command(CMD_CLEAR_RUN);
      read_status(status);
      if (status[ST_DRAIN_ACTIVE] || status[ST_DRAIN_DONE])
        fail($sformatf("STATUS %08h after clear_run during a drain", status));
      idle(200);
      flow_reset(8, 16);
      for (int i = 0; i < 100; i++)
        flow_beat();
      idle(30);
      checkpoint("after the abandoned drain");
      for (int p = 0; p < PROPS; p += 5)
        check_unit_state(p, "after the abandoned drain");
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: memory BIST
    // ---------------------------------------------------------------------------------------

    task start_bist(string label);
      bit [31:0] status;
      command(CMD_BIST_START);
      bist_start_cycle = access_ack_cycle;
      read_status(status);
      if (!status[ST_BIST_ACTIVE] || status[ST_BIST_DONE] || status[ST_BIST_REFUSED])
        fail($sformatf("%s: STATUS %08h after bist_start", label, status));
    endtask

    task finish_bist(string label, output bit [31:0] status);
      wait_status(ST_BIST_DONE, 12000, label, status);
      bist_running = 0;
      model.checking = 1;
      if (status[ST_BIST_ACTIVE])
        fail($sformatf("%s: bist_done with bist_active (%08h)", label, status));
    endtask

    // Reads slice registers back to back until bist_done, so that reads meet the controller's
    // own reads of the results at the end of the run; such a read waits for them
    task read_slices_through_bist(string label, output bit [31:0] status);
      int start;
      int index;
      int longest;
      start = vif.cycle;
      index = 0;
      longest = 0;
      status = 0;
      while (!status[ST_BIST_DONE] && vif.cycle - start < 12000) begin
        check_model_register(unit_address(index % PROPS, index % 3 == 0 ? LOC_UNIT_CTRL : LOC_UNIT_BOUND),
                             $sformatf("%s, read %0d", label, index));
        if (access_reg_cycles > longest)
          longest = access_reg_cycles;
        index++;
        if (index % 4 == 0)
          read_status(status);
      end
      $display("[bist] %s: %0d slice reads during the run, the longest took %0d reg_clk cycles", label, index,
               longest);
      if (longest > access_cycles(slice_address(0, LOC_UNIT_BOUND)) + 16)
        fail($sformatf("%s: a slice read took %0d reg_clk cycles during BIST", label, longest));
    endtask

    // Returns the number of failing memories; every failing one must name the address
    task check_bist_results(int slices, int fail_address, output int failing);
      bit [31:0] value;
      failing = 0;
      for (int s = 0; s < slices; s++) begin
        for (int m = 0; m < 8; m++) begin
          read_register(slice_address(s, LOC_BIST_RESULT + 8'(m)), value);
          if (value[1]) begin
            failing++;
            $display("[bist] slice %0d memory %0d fails at address %0d", s, m, value[14:8]);
            if (value != (32'h3 | (32'(fail_address) << 8)))
              fail($sformatf("BIST_RESULT of slice %0d memory %0d is %08h, expected a fail at %0d", s, m,
                             value, fail_address));
          end
          else if (value != 1)
            fail($sformatf("BIST_RESULT of slice %0d memory %0d is %08h, expected 00000001", s, m, value));
        end
      end
    endtask

    // Stuck at 0 on an even bit of an odd address, on from the end of the solid pass to halfway
    // between the checkerboard's r0 and r1 reads of that address. The solid pass reads only 0
    // there in that time, and only the checkerboard's r0 expects a 1 in that bit.
    task checkerboard_fault_bist(int model_index, int address, int bit_index, output bit [31:0] status);
      int switch_on;
      int switch_off;
      lvc_sram_fault_pkg::fault_instance = model_index;
      lvc_sram_fault_pkg::fault_address = 7'(address);
      lvc_sram_fault_pkg::fault_bit = 6'(bit_index);
      lvc_sram_fault_pkg::fault_value = 0;
      lvc_sram_fault_pkg::fault_enable = 0;
      start_bist("checkerboard BIST");

      // Time the switch from the acknowledge at one March operation a cycle. The checkerboard's
      // up r0,w1 reads address a at 128 + 2a cycles into its pass and up r1,w0 at 384 + 2a, so
      // each switch lies at least 128 cycles from the nearest read that would change the outcome.
      switch_on = bist_start_cycle + MARCH_PASS_CYCLES;
      switch_off = switch_on + 256 + 2 * address;
      while (vif.cycle < switch_on)
        @(negedge vif.clk);
      lvc_sram_fault_pkg::fault_enable = 1;
      while (vif.cycle < switch_off)
        @(negedge vif.clk);
      lvc_sram_fault_pkg::fault_enable = 0;
      $display("[bist] BIST acknowledged at cycle %0d, fault on from cycle %0d to %0d", bist_start_cycle,
               switch_on, switch_off);

      finish_bist("checkerboard BIST", status);
    endtask

    // Stuck at 1, on from before the start to halfway between the solid pass's r0 and r1 reads of
    // that address. Only the r0 read meets the fault and expects a 0 there, so a collar that
    // writes and expects the inverse background in that bit lets the fault pass.
    task solid_fault_bist(int model_index, int address, int bit_index, output bit [31:0] status);
      int switch_off;
      lvc_sram_fault_pkg::fault_instance = model_index;
      lvc_sram_fault_pkg::fault_address = 7'(address);
      lvc_sram_fault_pkg::fault_bit = 6'(bit_index);
      lvc_sram_fault_pkg::fault_value = 1;
      lvc_sram_fault_pkg::fault_enable = 1;
      start_bist("solid BIST");

      // Time the switch as for the checkerboard: the solid pass's up r0,w1 reads address a at
      // 2a + 128 cycles into the run and up r1,w0 at 2a + 384
      switch_off = bist_start_cycle + 256 + 2 * address;
      while (vif.cycle < switch_off)
        @(negedge vif.clk);
      lvc_sram_fault_pkg::fault_enable = 0;
      $display("[bist] BIST acknowledged at cycle %0d, fault on until cycle %0d", bist_start_cycle,
               switch_off);

      finish_bist("solid BIST", status);
    endtask

    // Set once slice 0's memory m is found at model m ^ 1, as in a netlist whose instance names
    // put each unit's age queue ahead of its tag memory
    bit models_by_name = 0;

    // Runs the fault on one memory model after another until slice 0's memory reports it, then
    // checks the results of the first slices. Models register in elaboration order, which follows
    // the source in the RTL and can follow instance names in a netlist, so the search tries those
    // places first, in the order that the last search found.
    task find_memory_fault(int memory, int address, int bit_index, bit solid, int slices, string label);
      int models[$];
      int index;
      bit found;
      bit stopped;
      bit [31:0] status;
      bit [31:0] value;
      int failing;
      models = '{memory ^ int'(models_by_name), memory ^ int'(!models_by_name)};
      for (int k = 0; k < 64; k++) begin
        if (k != memory && k != (memory ^ 1))
          models.push_back(k);
      end

      // Find slice 0's memory
      found = 0;
      stopped = 0;
      index = 0;
      while (!found && !stopped && index < models.size()) begin
        // Keep the watchdog one search step ahead
        if (watchdog_cycles < vif.cycle - start_cycle + 20000)
          watchdog_cycles = vif.cycle - start_cycle + 20000;
        if (solid)
          solid_fault_bist(models[index], address, bit_index, status);
        else
          checkerboard_fault_bist(models[index], address, bit_index, status);
        read_register(slice_address(0, LOC_BIST_RESULT + 8'(memory)), value);
        $display("[bist] memory model %0d, address %0d, bit %0d stuck at %0d: STATUS %08h, slice 0 memory %0d %08h",
                 models[index], address, bit_index, solid, status, memory, value);
        if (status[6:0] != 7'b001_0000) begin
          fail($sformatf("STATUS %08h after the %s with memory model %0d, expected done without pass",
                         status, label, models[index]));
          stopped = 1;
        end
        else if (value[1]) begin
          found = 1;
          models_by_name = models[index] == (memory ^ 1);
        end
        index++;
      end

      // Check the results of the first slices
      if (found) begin
        if (value != (32'h3 | (32'(address) << 8)))
          fail($sformatf("BIST_RESULT of slice 0 memory %0d is %08h, expected a fail at %0d", memory, value,
                         address));
        check_bist_results(slices, address, failing);
        if (failing != 1)
          fail($sformatf("%0d memories report the fault of the %s, expected exactly one", failing, label));
      end
      else if (errors == 0)
        fail($sformatf("no memory model is slice 0 memory %0d", memory));
    endtask

    task test_bist();
      bit [31:0] status;
      bit [511:0] vector;
      int units[4];
      int failing;
      int instance_index;
      int address;
      int bit_index;
      int memory;
      int solid_memories[2];
      watchdog_cycles = 80000;
      units = '{0, 9, 18, 27};
      directed_predicates();
      write_register(ADDR_CONTROL, 1);

      $display("[bist] BIST started with obligations pending (review item 6), cycle %0d", vif.cycle);
      foreach (units[i])
        set_unit(units[i], 0, 5);
      for (int t = 0; t < 10; t++) begin
        vector = control_vector(1, 0, 1, 0);
        foreach (units[i])
          put_tag(vector, alloc_byte(units[i]), 10 + t);
        send_beat(vector);
      end
      repeat (5)
        send_beat(control_vector(0, 0, 1, 1));
      idle(20);
      checkpoint("obligations pending", 0, 0);
      start_bist("first BIST");
      for (int i = 0; i < 100; i++) begin
        vector = control_vector(i % 3 == 0, i % 2 == 0, 0, 1);
        foreach (units[i2]) begin
          put_tag(vector, alloc_byte(units[i2]), 10 + i % 10);
          put_tag(vector, discharge_byte(units[i2]), 10 + (i + 5) % 10);
        end
        send_beat(vector);
      end
      command(CMD_BIST_START);
      read_status(status);
      if (!status[ST_BIST_REFUSED] || !status[ST_BIST_ACTIVE])
        fail($sformatf("bist_start during BIST: STATUS %08h, expected refused and active", status));
      read_slices_through_bist("first BIST", status);
      finish_bist("first BIST", status);
      if (status[6:0] != 7'b111_0000)
        fail($sformatf("STATUS %08h after the first BIST, expected done, pass and refused", status));
      check_bist_results(SLICES, 0, failing);
      foreach (units[i])
        check_unit_state(units[i], "after BIST");
      $display("[bist] 200 beats of a clean run after BIST, cycle %0d", vif.cycle);
      for (int i = 0; i < 200; i++) begin
        vector = control_vector(1, i >= 2, 1, 1);
        foreach (units[i2]) begin
          put_tag(vector, alloc_byte(units[i2]), 10 + i % 10);
          put_tag(vector, discharge_byte(units[i2]), 10 + (i + 8) % 10);
        end
        send_beat(vector);
      end
      idle(20);
      checkpoint("clean run after BIST");
      foreach (units[i])
        check_unit_state(units[i], "clean run after BIST");

      $display("[bist] bist_start during a drain, cycle %0d", vif.cycle);
      for (int u = 0; u < 4; u++) begin
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_TAGS), unit_tags_value(2 * u, 2 * u + 1));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 32'(BOUND_OFF));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL),
                       unit_ctrl_value(1, 0, P_TRIG, P_DIS, P_HOLD, P_FAIR));
      end
      for (int t = 0; t < 10; t++) begin
        vector = control_vector(1, 0, 1, 0);
        for (int u = 0; u < 4; u++)
          put_tag(vector, 2 * u, 90 + t);
        send_beat(vector);
      end
      idle(20);
      command(CMD_DRAIN);
      command(CMD_BIST_START);
      read_status(status);
      if (!status[ST_BIST_REFUSED] || status[ST_BIST_ACTIVE] || status[ST_BIST_DONE] == 0)
        fail($sformatf("bist_start during a drain: STATUS %08h, expected refused, not active, old done",
                       status));
      wait_status(ST_DRAIN_DONE, 20000, "drain with a refused BIST", status);
      checkpoint("drain with a refused BIST");
      command(CMD_CLEAR_RUN);
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), 0);

      $display("[bist] BIST with one faulty memory, cycle %0d", vif.cycle);
      if (lvc_sram_fault_pkg::instances != 64)
        fail($sformatf("%0d memory models registered for fault injection, expected 64",
                       lvc_sram_fault_pkg::instances));
      instance_index = random_below(64);
      address = random_below(128);
      lvc_sram_fault_pkg::fault_instance = instance_index;
      lvc_sram_fault_pkg::fault_address = address;
      lvc_sram_fault_pkg::fault_bit = random_below(64);
      lvc_sram_fault_pkg::fault_value = random_below(2);
      lvc_sram_fault_pkg::fault_enable = 1;
      $display("[bist] fault in memory instance %0d at address %0d", instance_index, address);
      start_bist("faulty BIST");
      read_slices_through_bist("faulty BIST", status);
      finish_bist("faulty BIST", status);
      if (status[6:0] != 7'b001_0000)
        fail($sformatf("STATUS %08h after the faulty BIST, expected done without pass", status));
      check_bist_results(SLICES, address, failing);
      if (failing != 1)
        fail($sformatf("%0d memories report a fail, expected exactly one", failing));
      lvc_sram_fault_pkg::fault_enable = 0;

      $display("[bist] BIST with a fault that only the checkerboard background finds, cycle %0d", vif.cycle);

      // Unit 1's tag memory, an odd address and an even bit
      memory = 2;
      address = 2 * random_below(64) + 1;
      bit_index = 2 * random_below(32);
      find_memory_fault(memory, address, bit_index, 0, SLICES, "checkerboard BIST");

      $display("[bist] BIST with a fault that only the solid background's first read finds, cycle %0d",
               vif.cycle);

      // Unit 1's age queue and unit 3's tag memory, any address and an odd bit
      solid_memories = '{3, 6};
      foreach (solid_memories[i]) begin
        address = random_below(128);
        bit_index = 2 * random_below(32) + 1;
        find_memory_fault(solid_memories[i], address, bit_index, 1, 1, "solid BIST");
      end
      checkpoint("BIST");
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: resets
    // ---------------------------------------------------------------------------------------

    // Asserts rst_n at the clk negedge whose cycle is target, for length cycles
    task clk_reset_at(int target, int length = 32);
      while (vif.cycle < target - 1)
        @(negedge vif.clk);
      assert_clk_reset();
      repeat (length - 1)
        @(negedge vif.clk);
      release_clk_reset();
    endtask

    task check_reset_values(string label);
      check_register(ADDR_CONTROL, 0, {label, " CONTROL"});
      check_register(ADDR_STATUS, 0, {label, " STATUS"});
      check_register(ADDR_STOP_MASK, 32'hFFFF_FFFF, {label, " STOP_MASK"});
      check_register(ADDR_PRED + 3, 0, {label, " PRED[3]"});
      check_register(ADDR_COUNTERS, 0, {label, " TRIGGERS_LO"});
      check_register(ADDR_COUNTERS + 6, 0, {label, " BEATS_LO"});
      check_register(unit_address(10, LOC_UNIT_CTRL), 0, {label, " UNIT_CTRL"});
      check_register(unit_address(10, LOC_UNIT_BOUND), 32'(BOUND_OFF), {label, " UNIT_BOUND"});
      check_register(unit_address(10, LOC_UNIT_STATUS), 0, {label, " UNIT_STATUS"});
      check_register(slice_address(2, LOC_BEAT_LO), 0, {label, " BEAT_LO"});
      check_register(slice_address(2, LOC_DROP), 0, {label, " DROP_UNTIL"});
    endtask

    task write_some_configuration();
      write_register(ADDR_CONTROL, 1);
      write_register(ADDR_STOP_MASK, 32'h0F0F_1234);
      write_register(ADDR_PRED + 3, 32'h1234_5678);
      write_register(unit_address(10, LOC_UNIT_BOUND), 77);
      write_register(unit_address(10, LOC_UNIT_CTRL), unit_ctrl_value(0, 1, 3, 4, 5, 6));
    endtask

    task test_resets();
      bit [31:0] value;
      bit [31:0] ignored;
      int span;
      int acks;
      bit [31:0] before_value;
      bit traffic_done;
      int reset_beat;
      string lost_writes;
      real lag;
      watchdog_cycles = 200000;

      $display("[resets] RSTAT and clk_in_reset, cycle %0d", vif.cycle);
      write_register(ADDR_RSTAT, 1);
      check_register(ADDR_RSTAT, 0, "RSTAT cleared");
      assert_clk_reset();
      idle(12);
      check_register(ADDR_RSTAT, 3, "RSTAT while rst_n is low");
      while (vif.cycle < rst_assert_cycle + 31)
        @(negedge vif.clk);
      release_clk_reset();
      idle(40);
      check_register(ADDR_RSTAT, 1, "RSTAT after rst_n");
      write_register(ADDR_RSTAT, 1);
      check_register(ADDR_RSTAT, 0, "RSTAT cleared again");

      $display("[resets] rst_n alone at its minimum length, then an access in the first cycle, cycle %0d", vif.cycle);
      write_some_configuration();
      clk_reset_at(vif.cycle + 2, 32);
      check_register(ADDR_STOP_MASK, 32'hFFFF_FFFF, "STOP_MASK read in the first cycle after rst_n");
      check_reset_values("after rst_n");
      check_register(ADDR_RSTAT, 1, "RSTAT after a minimum rst_n");
      write_register(ADDR_RSTAT, 1);

      $display("[resets] reg_rst_n alone at its minimum length, then an access in the first cycle, cycle %0d", vif.cycle);
      write_some_configuration();
      reg_reset(8);
      check_register(ADDR_STOP_MASK, 32'h0F0F_1234, "STOP_MASK read in the first cycle after reg_rst_n");
      check_register(ADDR_RSTAT, 1, "RSTAT after reg_rst_n");
      check_model_register(unit_address(10, LOC_UNIT_CTRL), "UNIT_CTRL after reg_rst_n");
      write_register(ADDR_RSTAT, 1);

      $display("[resets] both resets together, in both orders, cycle %0d", vif.cycle);
      write_some_configuration();
      fork
        begin
          assert_clk_reset();
          idle(50);
          release_clk_reset();
        end
        begin
          idle(5);
          reg_reset(8);
        end
      join
      check_register(ADDR_STOP_MASK, 32'hFFFF_FFFF, "STOP_MASK in the first cycle after both resets");
      check_reset_values("after both resets");
      check_register(ADDR_RSTAT, 1, "RSTAT after both resets");
      write_some_configuration();
      fork
        reg_reset(12);
        begin
          idle(3);
          assert_clk_reset();
          idle(33);
          release_clk_reset();
        end
      join
      check_register(ADDR_STOP_MASK, 32'hFFFF_FFFF, "STOP_MASK in the first cycle after both resets");
      check_reset_values("after both resets, reverse order");

      $display("[resets] rst_n in each clk cycle of a write, cycle %0d", vif.cycle);
      lost_writes = "";
      write_register(ADDR_STOP_MASK, 32'h0000_0001);
      span = access_ack_cycle - access_request_cycle;
      $display("[resets] a write takes %0d clk cycles from request to acknowledge", span);
      for (int offset = 0; offset <= span; offset++) begin
        value = 32'hA500_0000 | 32'(offset);
        fork
          access(1, ADDR_STOP_MASK, value, ignored);
          begin
            wait_access_started();
            clk_reset_at(access_request_cycle + offset);
          end
        join
        lag = rst_fall_time - access_ack_time;
        acks = acks_this_request;
        if (acks != 1)
          fail($sformatf("rst_n %0d cycles into a write: %0d acknowledges", offset, acks));
        read_register(ADDR_STOP_MASK, before_value);
        if ((lag < 0.5 && before_value != value) || (lag > 1.5 && before_value != 32'hFFFF_FFFF)
            || (before_value != value && before_value != 32'hFFFF_FFFF)) begin
          lost_writes = {lost_writes, $sformatf(" %0d", offset)};
          $display("    rst_n %0d cycles into a write, %0.1f ns after the acknowledge: STOP_MASK %08h, written %08h",
                   offset, lag, before_value, value);
        end
        model.stop_mask = before_value;
      end
      if (lost_writes != "")
        fail($sformatf("rst_n during a write: wrong outcome at cycles%s of %0d", lost_writes, span));

      $display("[resets] rst_n in each clk cycle of a read, cycle %0d", vif.cycle);
      lost_writes = "";
      for (int offset = 0; offset <= span; offset++) begin
        write_register(ADDR_STOP_MASK, 32'h00C0_FFEE);
        fork
          access(0, ADDR_STOP_MASK, 0, value);
          begin
            wait_access_started();
            clk_reset_at(access_request_cycle + offset);
          end
        join
        lag = access_ack_time - rst_fall_time;
        acks = acks_this_request;
        if (acks != 1)
          fail($sformatf("rst_n %0d cycles into a read: %0d acknowledges", offset, acks));
        if ((lag > 14.5 && value != 32'hFFFF_FFFF) || (lag < 13.5 && value != 32'h00C0_FFEE)
            || (value != 32'hFFFF_FFFF && value != 32'h00C0_FFEE)) begin
          lost_writes = {lost_writes, $sformatf(" %0d", offset)};
          $display("    rst_n %0d cycles into a read, %0.1f ns before the acknowledge: read %08h", offset,
                   lag, value);
        end
      end
      if (lost_writes != "")
        fail($sformatf("rst_n during a read: wrong value at cycles%s of %0d", lost_writes, span));

      $display("[resets] rst_n during a slice register write, cycle %0d", vif.cycle);
      lost_writes = "";
      write_register(unit_address(10, LOC_UNIT_BOUND), 5);
      span = access_ack_cycle - access_request_cycle;
      for (int offset = 0; offset < span; offset += 3) begin
        value = 32'h0000_0100 + 32'(offset);
        fork
          access(1, unit_address(10, LOC_UNIT_BOUND), value, ignored);
          begin
            wait_access_started();
            clk_reset_at(access_request_cycle + offset);
          end
        join
        lag = rst_fall_time - access_ack_time;
        if (acks_this_request != 1)
          fail($sformatf("rst_n %0d cycles into a slice write: %0d acknowledges", offset, acks_this_request));
        read_register(unit_address(10, LOC_UNIT_BOUND), before_value);
        if ((lag < 0.5 && before_value != value) || (lag > 1.5 && before_value != 32'(BOUND_OFF)))
          lost_writes = {lost_writes, $sformatf(" %0d", offset)};
        model.bound[10] = before_value[23:0];
      end
      if (lost_writes != "")
        fail($sformatf("rst_n during a slice register write: wrong outcome at cycles%s of %0d", lost_writes, span));
      clk_reset_at(vif.cycle + 2);
      write_register(ADDR_RSTAT, 1);

      $display("[resets] reg_rst_n in each reg_clk cycle of a write, while beats flow, cycle %0d", vif.cycle);
      flow_predicates();
      for (int u = 0; u < 4; u++) begin
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_TAGS), unit_tags_value(2 * u, 2 * u + 1));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 60);
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), unit_ctrl_value(1, 0, 0, 0, 1, 2));
      end
      write_register(ADDR_PRED + 5, 32'h0000_0000);
      flow_reset(8, 30);
      traffic_done = 0;
      fork
        begin
          while (!traffic_done)
            flow_beat();
        end
        begin
          write_register(ADDR_PRED + 6, 32'h0000_0001);
          span = access_reg_cycles;
          for (int offset = 0; offset < span; offset++) begin
            read_register(ADDR_PRED + 5, before_value);
            value = 32'h5500_0000 + 32'(offset);
            @(negedge vif.reg_clk);
            vif.reg_write = 1;
            vif.reg_addr = ADDR_PRED + 5;
            vif.reg_wdata = value;
            acks_this_request = 0;
            vif.reg_req = 1;
            repeat (offset)
              @(negedge vif.reg_clk);
            acks = acks_this_request;
            vif.reg_rst_n = 0;
            vif.reg_req = 0;
            repeat (8)
              @(negedge vif.reg_clk);
            vif.reg_rst_n = 1;
            if (acks != 0)
              fail($sformatf("reg_rst_n %0d cycles into a write: acknowledged before the reset", offset));
            read_register(ADDR_PRED + 5, ignored);
            if (ignored != value && ignored != before_value)
              fail($sformatf("reg_rst_n %0d cycles into a write: PRED[5] %08h, expected %08h or %08h",
                             offset, ignored, before_value, value));
            model.write_register(ADDR_PRED + 5, ignored);
          end
          check_register(ADDR_RSTAT, 1, "RSTAT after reg_rst_n");
          write_register(ADDR_RSTAT, 1);
          $display("[resets] reg_req held high through reg_rst_n, cycle %0d", vif.cycle);
          @(negedge vif.reg_clk);
          vif.reg_write = 1;
          vif.reg_addr = ADDR_PRED + 6;
          vif.reg_wdata = 32'h0000_0666;
          acks_this_request = 0;
          vif.reg_req = 1;
          @(negedge vif.reg_clk);
          vif.reg_rst_n = 0;
          repeat (8)
            @(negedge vif.reg_clk);
          vif.reg_rst_n = 1;
          repeat (300) begin
            @(negedge vif.reg_clk);
            if (vif.reg_ack)
              break;
          end
          if (!vif.reg_ack)
            fail("a request held through reg_rst_n was never acknowledged");
          vif.reg_req = 0;
          while (vif.reg_ack)
            @(negedge vif.reg_clk);
          model.write_register(ADDR_PRED + 6, 32'h0000_0666);
          check_register(ADDR_PRED + 6, 32'h0000_0666, "PRED[6] written by a request held through reg_rst_n");
          traffic_done = 1;
        end
      join
      idle(20);
      checkpoint("reg_rst_n while beats flow");

      $display("[resets] rst_n alone while beats flow, cycle %0d", vif.cycle);
      flow_reset(8, 30);
      traffic_done = 0;
      reset_beat = beats_sent + 200;
      fork
        begin
          while (!traffic_done)
            flow_beat();
        end
        begin
          wait_beats(reset_beat);
          beat_number_uncertain = 0;
          clk_reset_at(vif.cycle + 2);
          idle(100);
          traffic_done = 1;
        end
      join
      idle(40);
      checkpoint("rst_n while beats flow");
      read_register(slice_address(4, LOC_BEAT_LO), value);
      if (value < model.beat_number[4][31:0] || value > model.beat_number[4][31:0] + 32'(beat_number_uncertain))
        fail($sformatf("BEAT_LO %0d after rst_n, expected %0d to %0d", value, model.beat_number[4][31:0],
                       model.beat_number[4][31:0] + 32'(beat_number_uncertain)));
      write_register(broadcast_address(LOC_BEAT_LO), 0);
      check_register(unit_address(17, LOC_UNIT_CTRL), 0, "UNIT_CTRL after rst_n in mid-traffic");
      check_register(ADDR_RSTAT, 1, "RSTAT after rst_n in mid-traffic");
      write_register(ADDR_RSTAT, 1);

      $display("[resets] rst_n from a random start state, cycle %0d", vif.cycle);
      random_configuration(1, 1);
      traffic_done = 0;
      fork
        begin
          while (!traffic_done)
            send_beat(random_beat());
        end
        begin
          idle(random_range(100, 400));
          clk_reset_at(vif.cycle + 2);
          traffic_done = 1;
        end
      join
      idle(40);
      checkpoint("random start state", 0, 0);
      check_reset_values("after a reset from a random state");
      check_register(slice_address(5, LOC_BEAT_HI), 0, "BEAT_HI after a reset from a random state");
      write_register(ADDR_RSTAT, 1);
      reference_sequence();
    endtask

    // A short directed run with stop and records; its outcome must match a clean reset
    task reference_sequence();
      int made_before[8];
      directed_predicates();
      write_register(ADDR_CONTROL, 1);
      set_unit(17, 0, 3);
      set_unit(22, 1, BOUND_OFF);
      made_before = model.made_count;
      unit_beat(17, 1, 60, 0, 0, 1, 0);
      unit_beat(17, 1, 61, 0, 0, 1, 0);
      repeat (3)
        unit_beat(17, 0, 0, 0, 0, 1, 1);
      unit_beat(17, 0, 0, 1, 60, 1, 0);
      unit_beat(17, 0, 0, 0, 0, 1, 1);
      unit_beat(17, 1, 61, 0, 0, 1, 0);
      idle(30);
      expect_made("reference sequence", KIND_OVERDUE, made_before[KIND_OVERDUE], 1);
      expect_stop_latency("reference sequence", OVERDUE_LATENCY_MIN, OVERDUE_LATENCY_MAX);
      clear_stop();
      unit_beat(22, 1, 3, 0, 0, 1, 0);
      unit_beat(22, 0, 0, 0, 0, 0, 0);
      idle(30);
      expect_stop_latency("reference sequence UNTIL", UNTIL_LATENCY, UNTIL_LATENCY);
      clear_stop();
      drain_and_wait("reference drain");
      checkpoint("reference sequence");
      command(CMD_CLEAR_RUN);
      disable_unit(17);
      disable_unit(22);
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: beat counter wrap (review item 3)
    // ---------------------------------------------------------------------------------------

    // Unit u of the wrap test triggers on predicate u and discharges on predicate u+3
    function bit [511:0] wrap_vector(bit fairness, bit hold, int alloc[3], int discharge[3]);
      bit [511:0] vector;
      vector = control_vector(0, 0, hold, fairness);
      for (int u = 0; u < 3; u++) begin
        vector[16 * u + 15] = alloc[u] >= 0;
        vector[16 * (u + 3) + 15] = discharge[u] >= 0;
        put_tag(vector, alloc_byte(11 + u), alloc[u] >= 0 ? alloc[u] : 127);
        put_tag(vector, discharge_byte(11 + u), discharge[u] >= 0 ? discharge[u] : 126);
      end
      return vector;
    endfunction

    task wrap_beat(bit fairness, bit hold, int alloc11 = -1, int alloc12 = -1,
                             int alloc13 = -1, int discharge11 = -1, int discharge12 = -1,
                             int discharge13 = -1);
      int alloc[3];
      int discharge[3];
      alloc = '{alloc11, alloc12, alloc13};
      discharge = '{discharge11, discharge12, discharge13};
      send_beat(wrap_vector(fairness, hold, alloc, discharge));
    endtask

    task test_wrap();
      int made_before[8];
      bit [32:0] start;
      watchdog_cycles = 60000;
      directed_predicates();
      for (int k = 0; k < 6; k++)
        write_register(ADDR_PRED + 16'(k), 32'h8000_8000);
      write_register(ADDR_CONTROL, 1);
      for (int u = 0; u < 3; u++)
        set_unit(11 + u, u == 2, u == 0 ? 3 : (u == 1 ? 6 : BOUND_OFF), 1, u, u + 3, P_HOLD, P_FAIR);

      $display("[wrap] beat counter set to 2^33 - 16 through the broadcast window, cycle %0d", vif.cycle);
      write_register(broadcast_address(LOC_BEAT_LO), 32'hFFFF_FFF0);
      write_register(broadcast_address(LOC_BEAT_HI), 32'hFFFF_FFFF);
      check_model_register(slice_address(2, LOC_BEAT_LO), "BEAT_LO");
      check_model_register(slice_address(3, LOC_BEAT_HI), "BEAT_HI");
      start = model.beat_number[2];
      made_before = model.made_count;
      wrap_beat(0, 1, 'h40, 1, 'h50);
      wrap_beat(0, 1, -1, 9);
      wrap_beat(1, 1, -1, -1, -1, -1, 9);
      for (int i = 3; i < 15; i++)
        wrap_beat(i == 5, 1);
      wrap_beat(0, 1, 'h40);
      wrap_beat(0, 0);
      wrap_beat(0, 1, -1, -1, 'h51);
      for (int i = 18; i < 21; i++)
        wrap_beat(0, 1);
      wrap_beat(0, 1, -1, 9);
      wrap_beat(1, 1);
      wrap_beat(1, 1);
      wrap_beat(0, 1, -1, -1, -1, -1, 9);
      for (int i = 25; i < 28; i++)
        wrap_beat(1, 1);
      wrap_beat(0, 1, -1, -1, -1, -1, 1);
      idle(30);
      clear_stop();
      expect_made("wrap OVERDUE", KIND_OVERDUE, made_before[KIND_OVERDUE], 2);
      expect_made("wrap UNTIL", KIND_UNTIL, made_before[KIND_UNTIL], 1);
      expect_made("wrap DUPLICATE", KIND_DUPLICATE, made_before[KIND_DUPLICATE], 1);
      if (start != 33'h1_FFFF_FFF0)
        fail($sformatf("the model's beat counter is %09h after the write", start));
      if (!model.expected.exists(make_record(KIND_OVERDUE, 12, 1, 33'h1_FFFF_FFF0, 0)))
        fail("the model makes no OVERDUE record for tag 1 of property 12 with its pre-wrap start beat");
      if (!model.expected.exists(make_record(KIND_UNTIL, 13, 0, 33'h0, 2)))
        fail("the model makes no UNTIL record at beat 0");
      checkpoint("across the wrap");
      check_model_register(slice_address(3, LOC_BEAT_LO), "BEAT_LO after the wrap");
      check_model_register(slice_address(3, LOC_BEAT_HI), "BEAT_HI after the wrap");
      drain_and_wait("wrap drain");
      checkpoint("wrap drain");
      command(CMD_CLEAR_RUN);
      for (int u = 0; u < 3; u++)
        disable_unit(11 + u);

      $display("[wrap] sustained traffic across the wrap, no false OVERDUE, cycle %0d", vif.cycle);
      flow_predicates();
      for (int p = 0; p < PROPS; p++)
        write_register(unit_address(p, LOC_UNIT_TAGS), unit_tags_value(2 * p, 2 * p + 1));
      for (int u = 0; u < 4; u++) begin
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 150);
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_CTRL), unit_ctrl_value(1, 0, 0, 0, 1, 2));
      end
      write_register(broadcast_address(LOC_BEAT_LO), 32'hFFFF_FF00);
      write_register(broadcast_address(LOC_BEAT_HI), 1);
      flow_reset(12, 30);
      flow_pick = 8;
      for (int i = 0; i < 500; i++)
        flow_beat();
      flow_pick = 4;
      idle(30);
      checkpoint("traffic across the wrap");
      drain_and_wait("traffic drain");
      checkpoint("traffic drain");
      check_model_register(slice_address(7, LOC_BEAT_LO), "BEAT_LO after the traffic");
      check_model_register(slice_address(7, LOC_BEAT_HI), "BEAT_HI after the traffic");
      command(CMD_CLEAR_RUN);
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: cases written by the reference model
    // ---------------------------------------------------------------------------------------

    int first_stop_rise = -1;


    function string trim(string text);
      int first;
      int last;
      first = 0;
      last = text.len() - 1;
      while (first <= last && (text[first] == " " || text[first] == "\t"))
        first++;
      while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n"
                               || text[last] == "\r"))
        last--;
      if (last < first)
        return "";
      return text.substr(first, last);
    endfunction

    task play_case(string name);
      int file;
      string line;
      int count;
      bit [15:0] address;
      bit [31:0] data;
      int cycles;
      bit [511:0] vector;
      int beat_cycle[$];
      bit beats_since_write;
      int case_expected[bit [71:0]];
      int case_optional[bit [71:0]];
      int case_low[SLICES][6];
      int case_high[SLICES][6];
      int kind;
      int prop;
      int tag;
      bit [32:0] number;
      bit [23:0] fairness_value;
      int counts[3];
      string stop_line;
      int stop_index;
      int optional_violations;
      int got;
      int made;
      int spare;
      bit [31:0] value;
      longint counter;
      int latency;

      $display("[cases] %s", name);
      file = $fopen({"tests/cases/", name, ".case"}, "r");
      if (file == 0) begin
        fail($sformatf("tests/cases/%s.case is missing", name));
        return;
      end
      clk_reset_at(vif.cycle + 2);
      first_stop_rise = -1;
      beats_since_write = 0;
      while ($fgets(line, file)) begin
        line = trim(line);
        if (line.len() == 0 || line[0] == "#")
          continue;
        if (line[0] == "W") begin
          if ($sscanf(line, "W %h %h", address, data) != 2)
            fail($sformatf("%s: bad line '%s'", name, line));
          if (beats_since_write)
            idle(16);
          beats_since_write = 0;
          write_register(address, data);
        end
        else if (line[0] == "I") begin
          if ($sscanf(line, "I %d", cycles) != 1)
            fail($sformatf("%s: bad line '%s'", name, line));
          idle(cycles);
        end
        else if (line[0] == "B") begin
          if ($sscanf(line, "B %h", vector) != 1)
            fail($sformatf("%s: bad line '%s'", name, line));
          send_beat(vector);
          beat_cycle.push_back(last_beat_cycle);
          beats_since_write = 1;
        end
        else if (line[0] == "D") begin
          idle(16);
          drain_and_wait({name, " drain"});
        end
        else if (line[0] == "E")
          break;
        else
          fail($sformatf("%s: unknown line '%s'", name, line));
      end
      $fclose(file);
      wait_quiet();

      // Expected records, counters and stop beat
      file = $fopen({"tests/cases/", name, ".expect"}, "r");
      if (file == 0) begin
        fail($sformatf("tests/cases/%s.expect is missing", name));
        return;
      end
      counts = '{-1, -1, -1};
      stop_line = "";
      optional_violations = 0;
      while ($fgets(line, file)) begin
        line = trim(line);
        if (line.len() == 0 || line[0] == "#")
          continue;
        if (line[0] == "R") begin
          count = $sscanf(line, "R %d %d %h %h %h", kind, prop, tag, number, fairness_value);
          if (count != 5)
            fail($sformatf("%s: bad line '%s'", name, line));
          if (line.len() > 8 && line.substr(line.len() - 8, line.len() - 1) == "optional") begin
            case_optional[make_record(kind, prop, tag, number, fairness_value)]++;
            if (kind == KIND_UNTIL || kind == KIND_OVERDUE)
              optional_violations++;
          end
          else
            case_expected[make_record(kind, prop, tag, number, fairness_value)]++;
        end
        else if (line[0] == "C") begin
          if ($sscanf(line, "C %d %d %d", counts[0], counts[1], counts[2]) != 3)
            fail($sformatf("%s: bad line '%s'", name, line));
        end
        else if (line[0] == "S")
          stop_line = line;
      end
      $fclose(file);

      // Records against the case, as multisets; missing ones must be counted as drops
      foreach (case_low[s, k]) begin
        case_low[s][k] = 0;
        case_high[s][k] = 0;
      end
      foreach (model.received[record]) begin
        got = model.received[record];
        made = case_expected.exists(record) ? case_expected[record] : 0;
        spare = case_optional.exists(record) ? case_optional[record] : 0;
        if (got > made + spare)
          fail($sformatf("%s: record %s not in the case's expectation", name, record_text(record)));
      end
      foreach (case_expected[record]) begin
        made = case_expected[record];
        got = model.received.exists(record) ? model.received[record] : 0;
        spare = case_optional.exists(record) ? case_optional[record] : 0;
        spare = spare - (got > made ? got - made : 0);
        if (spare < 0)
          spare = 0;
        if (made > got) begin
          $display("    %s: missing %s", name, record_text(record));
          if (int'(record[71:69]) == KIND_UNRESOLVED)
            fail($sformatf("%s: UNRESOLVED record missing: %s", name, record_text(record)));
        end
        case_low[int'(record[68:64]) / 4][int'(record[71:69])] += made > got ? made - got : 0;
        case_high[int'(record[68:64]) / 4][int'(record[71:69])] += (made > got ? made - got : 0) + spare;
      end
      compare_records(name);
      for (int s = 0; s < SLICES; s++) begin
        for (int k = KIND_UNTIL; k <= KIND_OVERFLOW; k++) begin
          if (case_low[s][k] > 0 || drop_high[s][k] > 0) begin
            read_register(slice_address(s, LOC_DROP + 8'(k - 1)), value);
            if (value < case_low[s][k] || value > case_high[s][k])
              fail($sformatf("%s: slice %0d counted %0d %s drops, the case's missing records need %0d to %0d",
                             name, s, value, kind_name(k), case_low[s][k], case_high[s][k]));
            if (value < drop_low[s][k] || value > drop_high[s][k])
              fail($sformatf("%s: slice %0d counted %0d %s drops, the bench's model needs %0d to %0d",
                             name, s, value, kind_name(k), drop_low[s][k], drop_high[s][k]));
            drop_base[s][k] = value;
            drop_low[s][k] = 0;
            drop_high[s][k] = 0;
          end
        end
      end
      missing_records.delete();

      // Counters against the case and the bench's model
      low_words_only = 1;
      check_counters(name, 0);
      low_words_only = 0;
      if (counts[0] < 0)
        fail($sformatf("%s: no C line", name));
      else begin
        counter = counter_value[CNT_TRIGGERS];
        if (counter != counts[0])
          fail($sformatf("%s: TRIGGERS %0d, the case expects %0d", name, counter, counts[0]));
        counter = counter_value[CNT_DISCHARGES];
        if (counter != counts[1])
          fail($sformatf("%s: DISCHARGES %0d, the case expects %0d", name, counter, counts[1]));
        counter = counter_value[CNT_VIOLATIONS];
        if (counter > counts[2] || counter < counts[2] - optional_violations)
          fail($sformatf("%s: VIOLATIONS %0d, the case expects %0d to %0d", name, counter,
                         counts[2] - optional_violations, counts[2]));
      end

      // Stop beat
      if (stop_line == "")
        fail($sformatf("%s: no S line", name));
      else if (stop_line == "S none") begin
        if (first_stop_rise >= 0)
          fail($sformatf("%s: stop_req rose at cycle %0d, the case expects none", name, first_stop_rise));
      end
      else if ($sscanf(stop_line, "S %d", stop_index) != 1 || stop_index >= beat_cycle.size())
        fail($sformatf("%s: bad line '%s'", name, stop_line));
      else begin
        latency = first_stop_rise - beat_cycle[stop_index] + 1;
        if (first_stop_rise < 0 || latency < UNTIL_LATENCY || latency > OVERDUE_LATENCY_MAX)
          fail($sformatf("%s: stop_req rose %0d cycles after beat %0d, expected 8 to 10", name, latency,
                         stop_index));
        else
          $display("[cases] %s: stop_req %0d cycles after beat %0d", name, latency, stop_index);
        if (latency > stop_latency_max && latency <= 64)
          stop_latency_max = latency;
      end
    endtask

    task test_cases();
      int file;
      string line;
      string names[$];
      watchdog_cycles = 400000;
      file = $fopen("tests/cases/index.txt", "r");
      if (file == 0) begin
        fail("tests/cases/index.txt is missing");
        return;
      end
      while ($fgets(line, file)) begin
        line = trim(line);
        if (line.len() != 0 && line[0] != "#")
          names.push_back(line);
      end
      $fclose(file);
      if (names.size() == 0) begin
        fail("tests/cases/index.txt lists no case");
        return;
      end
      $display("[cases] %0d cases", names.size());
      foreach (names[i])
        play_case(names[i]);
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: random configurations and traffic against the bench's model
    // ---------------------------------------------------------------------------------------

    int predicate_rate[32];
    int tag_pool[4];
    int discharge_hit[4];
    int idle_percent = 15;

    function bit [23:0] random_bound();
      int choices[10];
      choices = '{0, 1, 2, 3, 5, 8, 20, 60, 200, BOUND_OFF};
      if (random_percent(30))
        return 24'(random_range(0, 30));
      return 24'(choices[random_below(10)]);
    endfunction

    // Predicates 0 to 7 compare bits 7 and 15 of their field, which no tag uses. Unit u of
    // every slice takes its tags from the same bytes; kinds, predicates and bounds differ.
    task random_configuration(bit with_stop, bit light = 0);
      bit [15:0] mask;
      bit [15:0] value;
      int bytes[64];
      int aoff;
      int doff;
      int swap;
      int j;
      for (int k = 0; k < RANDOM_PREDICATES; k++) begin
        case (random_below(4))
          0: mask = 16'h0000;
          1: mask = 16'h0080;
          2: mask = 16'h8000;
          default: mask = 16'h8080;
        endcase
        value = 16'(random64()) & 16'h8080;
        predicate_rate[k] = random_range(5, 95);
        write_register(ADDR_PRED + 16'(k), {value, mask});
      end
      foreach (bytes[i])
        bytes[i] = i;
      for (int i = 63; i > 0; i--) begin
        j = random_below(i + 1);
        swap = bytes[i];
        bytes[i] = bytes[j];
        bytes[j] = swap;
      end
      for (int u = 0; u < 4; u++) begin
        aoff = bytes[2 * u];
        doff = random_percent(8) ? aoff : bytes[2 * u + 1];
        tag_pool[u] = random_percent(50) ? random_range(2, 12) : random_range(13, 128);
        discharge_hit[u] = random_range(20, 90);
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_TAGS), unit_tags_value(aoff, doff));
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 32'(random_bound()));
      end
      for (int p = 0; p < (light ? 4 : PROPS); p++) begin
        if (random_percent(10) && !light)
          write_register(unit_address(p, LOC_UNIT_BOUND), 32'(random_bound()));
        write_register(light ? broadcast_address(8'(8 * p) + LOC_UNIT_CTRL) : unit_address(p, LOC_UNIT_CTRL),
                       unit_ctrl_value(random_percent(90), random_percent(25),
                                       random_below(RANDOM_PREDICATES), random_below(RANDOM_PREDICATES),
                                       random_below(RANDOM_PREDICATES), random_below(RANDOM_PREDICATES)));
      end
      write_register(ADDR_STOP_MASK, 32'(random64()));
      write_register(ADDR_CONTROL, with_stop && random_percent(80));
      idle_percent = random_range(0, 30);
    endtask

    function bit [511:0] random_beat();
      bit [511:0] vector;
      bit want;
      bit [15:0] mask;
      bit [15:0] value;
      int pending_tags[$];
      int tag;
      int q;
      vector = random_vector();
      for (int k = 0; k < RANDOM_PREDICATES; k++) begin
        mask = model.pred_mask[k] & 16'h8080;
        value = model.pred_value[k];
        want = random_percent(predicate_rate[k]);
        if (mask[7])
          vector[16 * k + 7] = value[7];
        if (mask[15])
          vector[16 * k + 15] = value[15];
        if (!want && mask != 0) begin
          if (mask[7] && (!mask[15] || random_percent(50)))
            vector[16 * k + 7] = ~value[7];
          else
            vector[16 * k + 15] = ~value[15];
        end
      end
      for (int u = 0; u < 4; u++) begin
        vector[8 * model.alloc_offset[u] +: 7] = 7'(random_below(tag_pool[u]));
        if (model.alloc_offset[u] != model.discharge_offset[u]) begin
          tag = random_below(tag_pool[u]);
          q = 4 * random_below(SLICES) + u;
          if (model.pending_count[q] != 0 && random_percent(discharge_hit[u])) begin
            pending_tags.delete();
            for (int t = 0; t < TAGS; t++) begin
              if (model.pending[q][t])
                pending_tags.push_back(t);
            end
            tag = pending_tags[random_below(pending_tags.size())];
          end
          vector[8 * model.discharge_offset[u] +: 7] = 7'(tag);
        end
      end
      return vector;
    endfunction

    task random_traffic(int count);
      for (int i = 0; i < count; i++) begin
        if (random_percent(idle_percent))
          idle(random_range(1, 12));
        send_beat(random_beat());
      end
    endtask

    // Bounds rewritten with obligations pending, and units switched on or off
    task random_changes();
      int p;
      for (int u = 0; u < 4; u++)
        write_register(broadcast_address(8'(8 * u) + LOC_UNIT_BOUND), 32'(random_bound()));
      for (int i = 0; i < 2; i++) begin
        p = random_below(PROPS);
        write_register(unit_address(p, LOC_UNIT_BOUND), 32'(random_bound()));
      end
      for (int i = 0; i < 2; i++) begin
        p = random_below(PROPS);
        write_register(unit_address(p, LOC_UNIT_CTRL), model.unit_ctrl_raw[p] ^ 32'h1);
      end
      idle(30);
    endtask

    task test_random();
      int epochs;
      bit traffic_done;
      int count;
      watchdog_cycles = 120000;
      epochs = 2;
      for (int epoch = 0; epoch < epochs; epoch++) begin
        $display("[random] epoch %0d: configuration, cycle %0d", epoch, vif.cycle);
        random_configuration(1);
        if (random_percent(30)) begin
          write_register(broadcast_address(LOC_BEAT_LO), 32'hFFFF_FFFF - 32'(random_below(200)));
          write_register(broadcast_address(LOC_BEAT_HI), 1);
        end
        count = random_range(160, 260);
        $display("[random] epoch %0d: %0d beats, cycle %0d", epoch, count, vif.cycle);
        traffic_done = 0;
        fork
          begin
            random_traffic(count / 2);
            idle(20);
            random_changes();
            random_traffic(count - count / 2);
            traffic_done = 1;
          end
          begin
            while (!traffic_done) begin
              idle(random_range(50, 300));
              if (!traffic_done && vif.stop_req)
                clear_stop();
            end
          end
        join
        idle(30);
        checkpoint($sformatf("epoch %0d", epoch));
        for (int i = 0; i < 3; i++)
          check_unit_state(random_below(PROPS), "random");
        clear_stop();
        drain_and_wait("random drain");
        repeat (random_range(0, 10))
          send_beat(random_beat());
        idle(20);
        checkpoint($sformatf("epoch %0d drain", epoch));
        command(CMD_CLEAR_RUN);
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // Test: bound changes, clear_run and BEAT_HI among beats, reg_rst_n at the end of BIST
    // ---------------------------------------------------------------------------------------

    int case_errors;

    task case_begin(string name);
      case_errors = errors;
      $display("[repairs] %s, cycle %0d", name, vif.cycle);
    endtask

    task case_end(string name);
      if (errors == case_errors)
        $display("[repairs] %s: PASS", name);
      else
        $display("[repairs] %s: FAIL, %0d error(s)", name, errors - case_errors);
    endtask

    // Each trial starts from rst_n, so that no trial inherits another's outcome
    task fresh_start();
      clk_reset_at(vif.cycle + 2);
      write_register(ADDR_RSTAT, 1);
      directed_predicates();
      write_register(ADDR_CONTROL, 1);
    endtask

    // Reports one failure for all the records that differ from the model, and forgets them.
    // Only for records that are never dropped (UNRESOLVED).
    function void compare_records_briefly(string label);
      int unexpected;
      int missing;
      int made;
      int got;
      string first_unexpected;
      string first_missing;
      unexpected = 0;
      missing = 0;
      first_unexpected = "none";
      first_missing = "none";
      foreach (model.received[record]) begin
        made = model.expected.exists(record) ? model.expected[record] : 0;
        if (model.received[record] > made) begin
          if (unexpected == 0)
            first_unexpected = record_text(record);
          unexpected += model.received[record] - made;
        end
      end
      foreach (model.expected[record]) begin
        got = model.received.exists(record) ? model.received[record] : 0;
        if (model.expected[record] > got) begin
          if (missing == 0)
            first_missing = record_text(record);
          missing += model.expected[record] - got;
        end
      end
      if (unexpected == 0 && missing == 0)
        return;
      fail($sformatf("%s: %0d records not made by the model (first: %s), %0d of the model's missing (first: %s)",
                     label, unexpected, first_unexpected, missing, first_missing));
      model.expected.delete();
      model.optional.delete();
      model.received.delete();
    endfunction

    // Beat counters of all slices against the model, one failure for all of them
    task check_beat_counters(string label, int shown = 0);
      bit [31:0] low;
      bit [31:0] high;
      string wrong;
      wrong = "";
      for (int s = 0; s < SLICES; s++) begin
        read_register(slice_address(s, LOC_BEAT_LO), low);
        read_register(slice_address(s, LOC_BEAT_HI), high);
        if ({high, low} != 64'(model.beat_number[s]))
          wrong = {wrong, $sformatf(" slice %0d reads %0d_%08h, expected %0d_%08h;", s, high, low,
                                    model.beat_number[s][32], model.beat_number[s][31:0])};
      end
      if (wrong != "")
        fail($sformatf("%s: beat counters differ:%s", label, wrong));
      else
        $display("[repairs] %s: every beat counter as the model has it, slice %0d at %0d_%08h", label, shown,
                 model.beat_number[shown][32], model.beat_number[shown][31:0]);
    endtask

    // Bound switched on among retirements
    task bound_switched_on(int p, int write_beat);
      int made_before[8];
      int base;
      string label;
      label = $sformatf("bound switched on at beat %0d", write_beat);
      fresh_start();
      set_unit(p, 0, BOUND_OFF);
      made_before = model.made_count;

      // Eight obligations that are never discharged
      for (int i = 0; i < 8; i++) begin
        unit_beat(p, 1, 100 + i, 0, 0, 1, 0);
        unit_beat(p, 0, 0, 0, 0, 1, 1);
        unit_beat(p, 0, 0, 0, 0, 1, 1);
      end

      // Beat i allocates tag i mod 50 and retires the tag allocated six beats earlier, whose
      // age is then 3 at most
      base = beats_sent;
      fork
        begin
          for (int i = 0; i < write_beat + 60; i++)
            unit_beat(p, 1, i % 50, 1, (i + 44) % 50, 1, i % 2);
        end
        begin
          wait_beats(base + write_beat);
          write_register(unit_address(p, LOC_UNIT_BOUND), 8);
          $display("[repairs] %s: UNIT_BOUND 8 requested at cycle %0d, acknowledged at cycle %0d", label,
                   access_request_cycle, access_ack_cycle);
        end
      join
      idle(30);
      expect_made(label, KIND_OVERDUE, made_before[KIND_OVERDUE], 8);
      if (!vif.stop_req)
        fail($sformatf("%s: stop_req low after the OVERDUE records of tags 100 to 107", label));
      end_scenario(label);
    endtask

    // Bound raised while the OVERDUE records of one fairness event wait their turn
    task bound_raised(int p, bit [23:0] new_bound, int discharges, int delay);
      int made_before[8];
      string label;
      label = $sformatf("bound 5 written with 0x%06h %0d cycles after the overdue beat, %0d waiting tags discharged",
                        new_bound, delay, discharges);
      fresh_start();
      set_unit(p, 0, 5);
      made_before = model.made_count;
      for (int t = 0; t < 100; t++)
        unit_beat(p, 1, t, 0, 0, 1, 0);

      // The sixth fairness event makes all 100 obligations overdue at once
      repeat (6)
        unit_beat(p, 0, 0, 0, 0, 1, 1);
      idle(delay);
      write_register(unit_address(p, LOC_UNIT_BOUND), 32'(new_bound));
      for (int i = 0; i < discharges; i++)
        unit_beat(p, 0, 0, 1, 99 - i, 1, 0);
      wait_quiet();
      expect_made(label, KIND_OVERDUE, made_before[KIND_OVERDUE], 100);
      end_scenario(label);
    endtask

    // Unit 0 of every slice allocates tag i in beat i
    task unit_zero_everywhere();
      write_register(broadcast_address(LOC_UNIT_TAGS), unit_tags_value(0, 1));
      write_register(broadcast_address(LOC_UNIT_CTRL), unit_ctrl_value(1, 0, P_TRIG, P_DIS, P_HOLD, P_FAIR));
    endtask

    // clear_run among beats. Every beat allocates a new tag in unit 0 of each slice, so the
    // UNRESOLVED records of a later drain show which beat was the first of the new run; the
    // model then replays the beats with the clear at that point.
    task clear_run_among_beats(bit from_drained, int clear_beat);
      int total;
      int base;
      int early;
      int late;
      int first_new;
      int request_cycle;
      int ack_cycle;
      longint saved[4];
      bit [32:0] saved_beat[SLICES];
      bit [31:0] status;
      string state;
      string label;
      total = 70;
      state = from_drained ? "drained" : "checking";
      label = $sformatf("clear_run at beat %0d while %s", clear_beat, state);
      fresh_start();
      unit_zero_everywhere();
      if (from_drained)
        drain_and_wait({label, ", first drain"});
      saved[0] = model.triggers;
      saved[1] = model.discharges;
      saved[2] = model.beats;
      saved[3] = model.not_checked;
      saved_beat = model.beat_number;
      beat_log.delete();
      beat_log_cycle.delete();
      beat_logging = 1;
      base = beats_sent;
      fork
        begin
          for (int i = 0; i < total; i++)
            all_beat(1, i, 0, 0, 1, 0);
        end
        begin
          wait_beats(base + clear_beat);
          command(CMD_CLEAR_RUN);
          request_cycle = access_request_cycle;
          ack_cycle = access_ack_cycle;
        end
      join
      beat_logging = 0;
      early = 0;
      late = 0;
      foreach (beat_log_cycle[i]) begin
        if (beat_log_cycle[i] < request_cycle)
          early++;
        if (beat_log_cycle[i] <= ack_cycle)
          late++;
      end
      idle(20);
      command(CMD_DRAIN);
      wait_status(ST_DRAIN_DONE, 20000, {label, ", drain"}, status);
      wait_quiet();

      // The lowest tag drained from property 0 is the first beat of the new run
      first_new = total;
      foreach (model.received[record]) begin
        if (int'(record[71:69]) == KIND_UNRESOLVED && int'(record[68:64]) == 0 && int'(record[63:57]) < first_new)
          first_new = int'(record[63:57]);
      end
      if (first_new < early || first_new > late)
        fail($sformatf("%s: the new run starts at beat %0d, expected %0d to %0d (request cycle %0d, acknowledge cycle %0d)",
                       label, first_new, early, late, request_cycle, ack_cycle));
      else
        $display("[repairs] %s: the new run starts at beat %0d of %0d (request after beat %0d, acknowledge after beat %0d)",
                 label, first_new, total, early, late);

      // Replay with the clear between beats first_new - 1 and first_new
      model.expected.delete();
      model.optional.delete();
      model.triggers = saved[0];
      model.discharges = saved[1];
      model.beats = saved[2];
      model.not_checked = saved[3];
      model.beat_number = saved_beat;
      for (int p = 0; p < PROPS; p++) begin
        model.clear_unit(p, vif.cycle, 0);
        model.fairness[p] = 0;
      end
      model.checking = !from_drained;
      for (int i = 0; i < total; i++) begin
        if (i == first_new)
          model.clear_units(vif.cycle);
        model.beat(beat_log[i], beat_log_cycle[i] - 1);
      end
      model.drain();
      compare_records_briefly(label);
      checkpoint(label);
      check_beat_counters(label);
      command(CMD_CLEAR_RUN);
    endtask

    // BEAT_HI of one slice written among beats. With the value it already holds, beats that
    // allocate keep coming through the write; with the other value, the beats around the
    // write allocate nothing, because the order of the write and those beats is free.
    task beat_high_among_beats(int slice, bit prior, bit same_value);
      int base;
      bit value;
      string label;
      value = same_value ? prior : !prior;
      label = $sformatf("BEAT_HI of slice %0d written from %0d to %0d", slice, prior, value);
      fresh_start();
      unit_zero_everywhere();
      if (prior)
        write_register(slice_address(slice, LOC_BEAT_HI), 1);
      base = beats_sent;
      fork
        begin
          for (int i = 0; i < 40; i++)
            all_beat(same_value, i, 0, 0, 1, 0);
        end
        begin
          wait_beats(base + 10);
          write_register(slice_address(slice, LOC_BEAT_HI), 32'(value));
        end
      join
      if (!same_value) begin
        idle(10);
        for (int i = 0; i < 10; i++)
          all_beat(1, 100 + i, 0, 0, 1, 0);
      end
      idle(20);
      check_beat_counters(label, slice);
      drain_and_wait({label, ", drain"});
      wait_quiet();
      compare_records_briefly(label);
      checkpoint(label);
      command(CMD_CLEAR_RUN);
    endtask

    // Raises a read of SLICE_STATUS of slice 3 at the first reg_clk negedge at or after cycle
    // target. With reset_delay >= 0, reg_rst_n falls that many ns after reg_req rises and stays
    // low for eight reg_clk cycles; otherwise the read completes and reg_cycles is its length.
    task slice_read_at(int target, real reset_delay, output int reg_cycles);
      reg_cycles = -1;
      while (port_busy)
        @(negedge vif.reg_clk);
      port_busy = 1;
      do
        @(negedge vif.reg_clk);
      while (vif.cycle < target);
      vif.reg_write = 0;
      vif.reg_addr = slice_address(3, LOC_SLICE_STATUS);
      vif.reg_wdata = 0;
      acks_this_request = 0;
      vif.reg_req = 1;
      access_request_cycle = vif.cycle;
      if (reset_delay >= 0) begin
        #(reset_delay);
        vif.reg_rst_n = 0;
        vif.reg_req = 0;
        #(16.0 * REG_HALF_PERIOD);
        vif.reg_rst_n = 1;
        if (acks_this_request != 0)
          fail("the slice read was acknowledged before reg_rst_n fell");
      end
      else begin
        reg_cycles = 0;
        do begin
          @(negedge vif.reg_clk);
          reg_cycles++;
        end while (!vif.reg_ack && reg_cycles < 200);
        vif.reg_req = 0;
        while (vif.reg_ack)
          @(negedge vif.reg_clk);
      end
      @(negedge vif.reg_clk);
      port_busy = 0;
    endtask

    // A read raised offset cycles after the bist_start acknowledge, without a reset
    task bist_probe(int offset, output bit waited);
      bit [31:0] status;
      int cycles;
      fresh_start();
      command(CMD_BIST_START);
      slice_read_at(access_ack_cycle + offset, -1.0, cycles);
      finish_bist("BIST probe", status);
      waited = cycles > access_cycles(slice_address(3, LOC_SLICE_STATUS)) + 2;
      $display("[repairs] slice read raised %0d cycles after the bist_start acknowledge: %0d reg_clk cycles", offset,
               cycles);
    endtask

    task bist_reset_trial(int offset, real delay, bit read_results);
      bit [31:0] status;
      int cycles;
      int failing;
      fresh_start();
      command(CMD_BIST_START);
      slice_read_at(access_ack_cycle + offset, delay, cycles);
      write_register(ADDR_RSTAT, 1);
      finish_bist("BIST with reg_rst_n", status);
      if (status[6:0] != 7'b011_0000)
        fail($sformatf("reg_rst_n %0.1f ns after a slice read raised %0d cycles after the bist_start acknowledge: STATUS %08h, expected done and pass (00000030)",
                       delay, offset, status));
      else
        $display("[repairs] reg_rst_n %0.1f ns after a slice read raised %0d cycles after the bist_start acknowledge: STATUS %08h",
                 delay, offset, status);
      if (read_results || status[6:0] != 7'b011_0000)
        check_bist_results(SLICES, 0, failing);
    endtask

    task test_repairs();
      int offset;
      int last_free;
      bit waited;
      watchdog_cycles = 200000;
      error_limit = 200;

      case_begin("overdue check switched on while obligations retire");
      bound_switched_on(9, 40);
      bound_switched_on(9, 42);
      bound_switched_on(9, 45);
      case_end("overdue check switched on while obligations retire");

      case_begin("bound raised while OVERDUE records wait");
      bound_raised(22, 57, 0, 10);
      bound_raised(22, 57, 20, 10);
      bound_raised(22, BOUND_OFF, 0, 10);
      bound_raised(22, 57, 0, 40);
      case_end("bound raised while OVERDUE records wait");

      case_begin("clear_run among beats");
      clear_run_among_beats(0, 20);
      clear_run_among_beats(0, 25);
      clear_run_among_beats(0, 30);
      clear_run_among_beats(1, 20);
      clear_run_among_beats(1, 25);
      case_end("clear_run among beats");

      case_begin("BEAT_HI written among beats");
      for (int s = 0; s < SLICES; s++)
        beat_high_among_beats(s, s >= 4, s % 2 == 0);
      case_end("BEAT_HI written among beats");

      // The March run takes 2,560 operation cycles. Probes in steps of one reg_clk cycle find
      // the latest slice read that does not wait for the results. Its answer is still on the
      // way when the controller starts reading them, so the resets are applied around it.
      case_begin("reg_rst_n during a slice read at the end of BIST");
      last_free = -1;
      offset = 2560;
      bist_probe(offset, waited);
      if (!waited) begin
        for (int step = 1; step <= 16 && last_free < 0; step++) begin
          bist_probe(offset + 4 * step, waited);
          if (waited)
            last_free = offset + 4 * (step - 1);
        end
      end
      else begin
        for (int step = 1; step <= 16 && last_free < 0; step++) begin
          bist_probe(offset - 4 * step, waited);
          if (!waited)
            last_free = offset - 4 * step;
        end
      end
      if (last_free < 0)
        fail("no slice read within 64 cycles of the end of the March run waited for the results");
      else begin
        $display("[repairs] the last slice read that does not wait is raised %0d cycles after the acknowledge",
                 last_free);
        for (int d = 0; d < 7; d++)
          bist_reset_trial(last_free, 2.5 + d, d == 0);
        for (int d = 0; d < 2; d++) begin
          bist_reset_trial(last_free - 4, 3.5 + 3 * d, 0);
          bist_reset_trial(last_free + 4, 3.5 + 3 * d, 0);
        end
      end
      case_end("reg_rst_n during a slice read at the end of BIST");
    endtask

    // ---------------------------------------------------------------------------------------
    // Per-cycle checks, called from the module
    // ---------------------------------------------------------------------------------------

    // The stop expectation and the violation count restart once the reset has acted
    function void clk_negedge();
      if (vif.cycle == reset_settle_cycle) begin
        model.stop_clear_end(vif.cycle);
        for (int k = 0; k < 8; k++)
          received_kind[k] = 0;
        violation_offset = 0;
      end
      if (!vif.rst_n || !vif.reg_rst_n)
        last_reset_cycle = vif.cycle;
      if (monitor_on) begin
        if (vif.viol_valid)
          take_record(vif.viol_record);
        check_stop();
        if (vif.stop_req && first_stop_rise < 0)
          first_stop_rise = vif.cycle;
      end
    endfunction

    // The request is judged as the design saw it at the edge that moved reg_ack
    function void reg_clk_negedge();
      if (!reg_monitor_on)
        return;
      if (!vif.reg_rst_n) begin
        reg_reset_cycles++;
        if (reg_reset_cycles >= 4 && vif.reg_ack)
          fail("reg_ack high during reg_rst_n");
      end
      else begin
        reg_reset_cycles = 0;
        if (vif.reg_ack && !ack_previous) begin
          if (!vif.reg_req_seen)
            fail("reg_ack rose without a request");
          else if (acks_this_request != 0)
            fail("second acknowledge for one request");
          acks_this_request++;
          rdata_held = vif.reg_rdata;
          transfer_write = vif.reg_write_seen;
        end
        if (vif.reg_ack && ack_previous && vif.reg_rdata !== rdata_held)
          fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high", rdata_held,
                         vif.reg_rdata));
        if (vif.reg_ack && transfer_write && vif.reg_rdata != 0)
          fail($sformatf("reg_rdata %08h after a write", vif.reg_rdata));
        if (!vif.reg_ack && ack_previous && vif.reg_req_seen)
          fail("reg_ack fell while reg_req is high");
        if (vif.reg_ack && !vif.reg_req_seen) begin
          ack_without_request++;
          if (ack_without_request == 16)
            fail("reg_ack stays high after reg_req fell");
        end
        else
          ack_without_request = 0;
      end
      ack_previous = vif.reg_ack;
    endfunction

    // Polling waits
    task wait_beats(int count);
      while (beats_sent < count)
        @(negedge vif.clk);
    endtask

    task wait_stop();
      while (!vif.stop_req)
        @(negedge vif.clk);
    endtask

    task wait_access_started();
      while (!access_started)
        @(negedge vif.clk);
    endtask

    // ---------------------------------------------------------------------------------------
    // Run
    // ---------------------------------------------------------------------------------------

    function int unsigned name_hash(string text);
      int unsigned hash;
      hash = 32'h811C9DC5;
      for (int i = 0; i < text.len(); i++)
        hash = (hash ^ 32'(text[i])) * 32'h0100_0193;
      return hash;
    endfunction

    // One seed, from both resets to the end-of-run checks
    task play(int unsigned run_seed);
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      seed = run_seed;
      verbose = $test$plusargs("verbose");
      random_seed(seed ^ name_hash(test_name));
      clear_drop_accounts();
      foreach (unresolved_last_tag[p])
        unresolved_last_tag[p] = -1;

      // Hold both resets, then judge the outputs once the resets have acted
      model.stop_clear_begin(vif.cycle);
      repeat (8)
        @(negedge vif.clk);
      monitor_on = 1;
      reg_monitor_on = 1;
      model.stop_clear_end(vif.cycle);
      repeat (32)
        @(negedge vif.clk);
      vif.rst_n = 1;
      vif.reg_rst_n = 1;
      rst_release_cycle = vif.cycle;
      repeat (8)
        @(negedge vif.clk);
      $display("[%s] seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

      case (test_name)
        "workload": test_workload();
        "records": test_records();
        "watchdog": test_watchdog();
        "drops": test_drops();
        "registers": test_registers();
        "drain": test_drain();
        "bist": test_bist();
        "resets": test_resets();
        "wrap": test_wrap();
        "cases": test_cases();
        "random": test_random();
        "repairs": test_repairs();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase

      wait_quiet();
      compare_records("end of run");
      check_drops("end of run", 1);
      check_counters("end of run");
      $display("[%s] seed %0d: %0d beats, %0d records, %0d cycles", test_name, seed, beats_sent, records_seen,
               vif.cycle - start_cycle);
    endtask

    // Both resets low and the register port idle, as at the start of a run
    task hold_resets();
      @(negedge vif.clk);
      monitor_on = 0;
      reg_monitor_on = 0;
      vif.reg_req = 0;
      vif.rst_n = 0;
      vif.reg_rst_n = 0;
      $display("[%s] seed %0d done, both resets low at cycle %0d", test_name, seed, vif.cycle);
    endtask

    // Failures and the latency figure carry over into the next seed's bench
    function void carry_from(lvc_bench previous);
      errors = previous.errors;
      first_error = previous.first_error;
      stop_latency_max = previous.stop_latency_max;
    endfunction

  endclass

  // Seeds of +seed, one or a comma-separated list such as 1,2; 1 by default
  function automatic void run_seeds(ref int unsigned seeds[$]);
    string text;
    int first;
    seeds.delete();
    if (!$value$plusargs("seed=%s", text)) begin
      seeds.push_back(1);
      return;
    end
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        seeds.push_back(text.substr(first, i - 1).atoi());
        first = i + 1;
      end
    end
  endfunction

endpackage
