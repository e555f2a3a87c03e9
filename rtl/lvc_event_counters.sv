// Event counting and statistic counters

module lvc_event_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Slice event flags, bit 4 * slice + unit
  input  logic [31:0] evt_trigger,
  input  logic [31:0] evt_discharge,
  input  logic [31:0] evt_violation,
  input  logic [31:0] evt_overdue,

  // Beats at the broadcast stage
  input  logic        beat,
  input  logic        beat_not_checked,

  // Register access
  input  logic        snapshot,
  input  logic        read_strobe,
  input  logic [4:0]  address,
  output logic [31:0] read_data,
  input  logic        write_strobe,
  input  logic [31:0] write_data
);

  localparam int TRIGGERS = 0;
  localparam int DISCHARGES = 1;
  localparam int VIOLATIONS = 2;
  localparam int BEATS = 3;
  localparam int NOT_CHECKED = 4;

  logic [31:0] trigger_flags;
  logic [31:0] discharge_flags;
  logic [63:0] violation_flags;
  logic        beat_flag;
  logic        not_checked_flag;

  logic [5:0]  trigger_count;
  logic [5:0]  discharge_count;
  logic [6:0]  violation_count;
  logic [5:0]  trigger_sum;
  logic [5:0]  discharge_sum;
  logic [6:0]  violation_sum;

  logic [4:0][47:0] counter;
  logic             snap_clk;
  logic [4:0][47:0] snap;
  logic [4:0][15:0] high_latch;
  logic [2:0]       index;
  logic [47:0]      counter_selected;
  logic [47:0]      snap_selected;
  logic [15:0]      high_selected;
  logic [4:0][15:0] preset_high;
  logic [15:0]      preset_selected;
  logic [4:0]       preset_load;
  logic [47:0]      preset_value;

  // Register the flags at the east strip
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_flags <= '0;
      discharge_flags <= '0;
      violation_flags <= '0;
      beat_flag <= 1'b0;
      not_checked_flag <= 1'b0;
    end else begin
      trigger_flags <= evt_trigger;
      discharge_flags <= evt_discharge;
      violation_flags <= {evt_overdue, evt_violation};
      beat_flag <= beat;
      not_checked_flag <= beat_not_checked;
    end
  end

  // Count the flags, one cycle through each tree
  lvc_carry_shower #(
    .N (32)
  ) u_trigger_tree (
    .clk   (clk),
    .bits  (trigger_flags),
    .count (trigger_count)
  );

  lvc_carry_shower #(
    .N (32)
  ) u_discharge_tree (
    .clk   (clk),
    .bits  (discharge_flags),
    .count (discharge_count)
  );

  lvc_carry_shower #(
    .N (64)
  ) u_violation_tree (
    .clk   (clk),
    .bits  (violation_flags),
    .count (violation_count)
  );

  // Register the sums; the trees settle to zero during the reset
  always_ff @(posedge clk) begin
    trigger_sum <= trigger_count;
    discharge_sum <= discharge_count;
    violation_sum <= violation_count;
  end

  // Accumulate
  lvc_stat_counter #(
    .STEP_WIDTH (6)
  ) u_triggers (
    .clk        (clk),
    .rst        (rst),
    .step       (trigger_sum),
    .load       (preset_load[TRIGGERS]),
    .load_value (preset_value),
    .value      (counter[TRIGGERS])
  );

  lvc_stat_counter #(
    .STEP_WIDTH (6)
  ) u_discharges (
    .clk        (clk),
    .rst        (rst),
    .step       (discharge_sum),
    .load       (preset_load[DISCHARGES]),
    .load_value (preset_value),
    .value      (counter[DISCHARGES])
  );

  lvc_stat_counter #(
    .STEP_WIDTH (7)
  ) u_violations (
    .clk        (clk),
    .rst        (rst),
    .step       (violation_sum),
    .load       (preset_load[VIOLATIONS]),
    .load_value (preset_value),
    .value      (counter[VIOLATIONS])
  );

  lvc_stat_counter #(
    .STEP_WIDTH (1)
  ) u_beats (
    .clk        (clk),
    .rst        (rst),
    .step       (beat_flag),
    .load       (preset_load[BEATS]),
    .load_value (preset_value),
    .value      (counter[BEATS])
  );

  lvc_stat_counter #(
    .STEP_WIDTH (1)
  ) u_not_checked (
    .clk        (clk),
    .rst        (rst),
    .step       (not_checked_flag),
    .load       (preset_load[NOT_CHECKED]),
    .load_value (preset_value),
    .value      (counter[NOT_CHECKED])
  );

  // Take a snapshot of all five in one cycle, clocking the copy only then
  lvc_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (snapshot || rst),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst) begin
      snap <= '0;
    end else begin
      snap <= counter;
    end
  end

  // Pick the addressed counter
  assign index = address[3:1];

  always_comb begin
    counter_selected = '0;
    snap_selected = '0;
    high_selected = '0;
    preset_selected = '0;
    for (int which = 0; which < 5; which++) begin
      if (index == 3'(which)) begin
        counter_selected = counter[which];
        snap_selected = snap[which];
        high_selected = high_latch[which];
        preset_selected = preset_high[which];
      end
    end
  end

  // Latch the upper bits on a read of the low word
  always_ff @(posedge clk) begin
    if (rst) begin
      high_latch <= '0;
    end else begin
      for (int which = 0; which < 5; which++) begin
        if (read_strobe && !address[4] && !address[0] && index == 3'(which)) begin
          high_latch[which] <= counter_selected[47:32];
        end
      end
    end
  end

  // Keep the preset bits 47:32 written to _HI until the write of _LO
  always_ff @(posedge clk) begin
    if (rst) begin
      preset_high <= '0;
    end else begin
      for (int which = 0; which < 5; which++) begin
        if (write_strobe && !address[4] && address[0] && index == 3'(which)) begin
          preset_high[which] <= write_data[15:0];
        end
      end
    end
  end

  // Register the load of a write to _LO, because the decode and the mux would not fit in
  // front of the accumulators
  always_ff @(posedge clk) begin
    if (rst) begin
      preset_load <= '0;
    end else begin
      for (int which = 0; which < 5; which++) begin
        preset_load[which] <= write_strobe && !address[4] && !address[0] && index == 3'(which);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe) begin
      preset_value <= {preset_selected, write_data};
    end
  end

  // Select the read data: counters at 0x40, snapshots at 0x50
  always_comb begin
    case ({address[4], address[0]})
      2'b00: read_data = counter_selected[31:0];
      2'b01: read_data = {16'h0000, high_selected};
      2'b10: read_data = snap_selected[31:0];
      default: read_data = {16'h0000, snap_selected[47:32]};
    endcase
  end

endmodule
