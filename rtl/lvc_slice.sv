// Checker slice

module lvc_slice (
  input  logic         clk,
  input  logic         rst_n,

  // Broadcast beat
  input  logic         bcast_valid,
  input  logic [511:0] bcast_vector,
  input  logic [31:0]  bcast_pred,

  // Register access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // March operation
  input  logic         bist_select,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  input  logic         bist_finish,

  // Drain control
  input  logic         ctl_drain,
  input  logic         ctl_clear,
  output logic         ctl_done,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  // Events
  output logic [3:0]   evt_trigger,
  output logic [3:0]   evt_discharge,
  output logic [3:0]   evt_violation,
  output logic [3:0]   evt_overdue,

  // Reports
  output logic         rpt_valid,
  output logic [68:0]  rpt_record,
  input  logic         rpt_ready
);

  localparam logic [2:0] KIND_UNRESOLVED = 3'd5;

  // West edge registers
  logic         rst;
  logic         bcast_valid_q;
  logic [511:0] bcast_vector_q;
  logic [31:0]  bcast_pred_q;
  logic         pred_clk;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         bist_select_q;
  logic         bist_write_q;
  logic         bist_read_q;
  logic [6:0]   bist_addr_q;
  logic         bist_value_q;
  logic         bist_checker_q;
  logic         bist_clear_q;
  logic         bist_finish_q;
  logic         ctl_drain_q;
  logic         ctl_clear_q;

  // Slice state
  logic         bist_select_previous;
  logic         bist_entry;
  logic         draining;
  logic         drained;
  logic         running;
  logic         drain_complete;
  logic         beat_valid;
  logic [32:0]  beat_number;
  logic         unit_clear;
  logic         unit_drain;

  // Unit configuration and status
  logic [3:0]        unit_enable;
  logic [3:0]        unit_kind;
  logic [3:0][4:0]   unit_trigger_sel;
  logic [3:0][4:0]   unit_discharge_sel;
  logic [3:0][4:0]   unit_hold_sel;
  logic [3:0][4:0]   unit_fairness_sel;
  logic [3:0][5:0]   unit_alloc_offset;
  logic [3:0][5:0]   unit_discharge_offset;
  logic [3:0][23:0]  unit_bound;
  logic [3:0][23:0]  unit_fairness_count;
  logic [3:0]        unit_any_pending;
  logic [3:0][2:0]   unit_long_lived_count;
  logic [3:0]        unit_drain_done;

  // Memory ports of the units
  logic [3:0]        tag_write_enable;
  logic [3:0][6:0]   tag_write_address;
  logic [3:0][63:0]  tag_write_data;
  logic [3:0]        tag_read_enable;
  logic [3:0][6:0]   tag_read_address;
  logic [3:0][63:0]  tag_read_data;
  logic [3:0]        queue_write_enable;
  logic [3:0][6:0]   queue_write_address;
  logic [3:0][63:0]  queue_write_data;
  logic [3:0]        queue_read_enable;
  logic [3:0][6:0]   queue_read_address;
  logic [3:0][63:0]  queue_read_data;

  // BIST results, macro 2u for the tag memory and 2u+1 for the age queue of unit u
  logic [7:0]        result_done;
  logic [7:0]        result_fail;
  logic [7:0][6:0]   result_address;

  // Event flags and records of the units
  logic [3:0]        unit_evt_trigger;
  logic [3:0]        unit_evt_discharge;
  logic [3:0]        unit_evt_violation;
  logic [3:0]        unit_evt_overdue;
  logic [3:0]        violation_valid;
  logic [3:0][2:0]   violation_kind;
  logic [3:0][6:0]   violation_tag;
  logic [3:0][32:0]  violation_beat;
  logic [3:0][23:0]  violation_fairness;
  logic [3:0]        lane_valid;
  logic [3:0][2:0]   lane_kind;
  logic [3:0][6:0]   lane_tag;
  logic [3:0][32:0]  lane_beat;
  logic [3:0][23:0]  lane_fairness;
  logic [3:0]        lane_ready;
  logic [3:0]        unit_drop_duplicate;
  logic [3:0]        unit_drop_overflow;

  // Report path
  logic [3:0]        violation_drop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        violation_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        beat_drop;
  logic [7:0]        head_valid;
  logic [7:0][66:0]  head_record;
  logic [7:0]        pop;
  logic [31:0]       drop_until;
  logic [31:0]       drop_overdue;
  logic [31:0]       drop_duplicate;
  logic [31:0]       drop_overflow;

  // Register the reset
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Register the control inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      bist_select_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_finish_q <= 1'b0;
      ctl_drain_q <= 1'b0;
      ctl_clear_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
      cfg_valid_q <= cfg_valid;
      bist_select_q <= bist_select;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_clear_q <= bist_clear;
      bist_finish_q <= bist_finish;
      ctl_drain_q <= ctl_drain;
      ctl_clear_q <= ctl_clear;
    end
  end

  // Register the data inputs
  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    bist_addr_q <= bist_addr;
    bist_value_q <= bist_value;
    bist_checker_q <= bist_checker;
  end

  // Register the vector and predicates on beats only
  for (genvar group = 0; group < 8; group++) begin : g_vector
    logic        vector_clk;
    logic [63:0] vector_q;

    lvc_clock_gate u_gate (
      .clk       (clk),
      .enable    (bcast_valid),
      .scan_en   (scan_en),
      .gated_clk (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      vector_q <= bcast_vector[64*group +: 64];
    end

    assign bcast_vector_q[64*group +: 64] = vector_q;
  end

  lvc_clock_gate u_pred_gate (
    .clk       (clk),
    .enable    (bcast_valid),
    .scan_en   (scan_en),
    .gated_clk (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    bcast_pred_q <= bcast_pred;
  end

  // Decode the commands
  assign running = ~draining & ~drained;
  assign bist_entry = bist_select_q & ~bist_select_previous;
  assign unit_clear = ctl_clear_q | bist_entry;
  assign unit_drain = ctl_drain_q & running & ~bist_select_q & ~ctl_clear_q;

  // Check a beat while running, never in BIST or in the cycle of a drain command. A beat in
  // the cycle of a clear is the first beat of the new run: the units take it after their
  // restart, and it is checked even where the clear ends a drain.
  assign beat_valid = bcast_valid_q & (running | ctl_clear_q) & ~bist_select_q & ~ctl_drain_q;

  // Finish the drain once the units are done and every record has left
  assign drain_complete = (&unit_drain_done)
                        & ~(|violation_valid)
                        & ~(|lane_valid)
                        & ~(|head_valid)
                        & ~rpt_valid;

  // Track the drain
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_select_previous <= 1'b0;
      draining <= 1'b0;
      drained <= 1'b0;
    end else begin
      bist_select_previous <= bist_select_q;
      if (unit_clear) begin
        draining <= 1'b0;
        drained <= 1'b0;
      end else if (unit_drain) begin
        draining <= 1'b1;
      end else if (draining && drain_complete) begin
        draining <= 1'b0;
        drained <= 1'b1;
      end
    end
  end

  assign ctl_done = drained;

  lvc_slice_regs u_regs (
    .clk                   (clk),
    .rst                   (rst),
    .access_valid          (cfg_valid_q),
    .access_write          (cfg_write_q),
    .access_address        (cfg_addr_q),
    .access_wdata          (cfg_wdata_q),
    .cfg_rvalid            (cfg_rvalid),
    .cfg_rdata             (cfg_rdata),
    .unit_enable           (unit_enable),
    .unit_kind             (unit_kind),
    .unit_trigger_sel      (unit_trigger_sel),
    .unit_discharge_sel    (unit_discharge_sel),
    .unit_hold_sel         (unit_hold_sel),
    .unit_fairness_sel     (unit_fairness_sel),
    .unit_alloc_offset     (unit_alloc_offset),
    .unit_discharge_offset (unit_discharge_offset),
    .unit_bound            (unit_bound),
    .unit_fairness_count   (unit_fairness_count),
    .unit_any_pending      (unit_any_pending),
    .unit_long_lived_count (unit_long_lived_count),
    .drop_until            (drop_until),
    .drop_overdue          (drop_overdue),
    .drop_duplicate        (drop_duplicate),
    .drop_overflow         (drop_overflow),
    .drained               (drained),
    .draining              (draining),
    .bist_select           (bist_select_q),
    .beat_advance          (beat_valid),
    .beat_number           (beat_number),
    .result_done           (result_done),
    .result_fail           (result_fail),
    .result_address        (result_address)
  );

  // Property unit 0
  lvc_property_unit u_unit0 (
    .clk                  (clk),
    .rst                  (rst),
    .cfg_enable           (unit_enable[0]),
    .cfg_kind             (unit_kind[0]),
    .cfg_trigger_sel      (unit_trigger_sel[0]),
    .cfg_discharge_sel    (unit_discharge_sel[0]),
    .cfg_hold_sel         (unit_hold_sel[0]),
    .cfg_fairness_sel     (unit_fairness_sel[0]),
    .cfg_alloc_offset     (unit_alloc_offset[0]),
    .cfg_discharge_offset (unit_discharge_offset[0]),
    .cfg_bound            (unit_bound[0]),
    .beat_valid           (beat_valid),
    .beat_vector          (bcast_vector_q),
    .beat_pred            (bcast_pred_q),
    .beat_number          (beat_number),
    .clear                (unit_clear),
    .drain                (unit_drain),
    .hold                 (bist_select_q),
    .tag_write_enable     (tag_write_enable[0]),
    .tag_write_address    (tag_write_address[0]),
    .tag_write_data       (tag_write_data[0]),
    .tag_read_enable      (tag_read_enable[0]),
    .tag_read_address     (tag_read_address[0]),
    .tag_read_data        (tag_read_data[0]),
    .queue_write_enable   (queue_write_enable[0]),
    .queue_write_address  (queue_write_address[0]),
    .queue_write_data     (queue_write_data[0]),
    .queue_read_enable    (queue_read_enable[0]),
    .queue_read_address   (queue_read_address[0]),
    .queue_read_data      (queue_read_data[0]),
    .evt_trigger          (unit_evt_trigger[0]),
    .evt_discharge        (unit_evt_discharge[0]),
    .evt_violation        (unit_evt_violation[0]),
    .evt_overdue          (unit_evt_overdue[0]),
    .viol_valid           (violation_valid[0]),
    .viol_kind            (violation_kind[0]),
    .viol_tag             (violation_tag[0]),
    .viol_beat            (violation_beat[0]),
    .viol_fairness        (violation_fairness[0]),
    .lane_valid           (lane_valid[0]),
    .lane_kind            (lane_kind[0]),
    .lane_tag             (lane_tag[0]),
    .lane_beat            (lane_beat[0]),
    .lane_fairness        (lane_fairness[0]),
    .lane_ready           (lane_ready[0]),
    .drop_duplicate       (unit_drop_duplicate[0]),
    .drop_overflow        (unit_drop_overflow[0]),
    .fairness_count       (unit_fairness_count[0]),
    .any_pending          (unit_any_pending[0]),
    .long_lived_count     (unit_long_lived_count[0]),
    .drain_done           (unit_drain_done[0])
  );

  // Property unit 1
  lvc_property_unit u_unit1 (
    .clk                  (clk),
    .rst                  (rst),
    .cfg_enable           (unit_enable[1]),
    .cfg_kind             (unit_kind[1]),
    .cfg_trigger_sel      (unit_trigger_sel[1]),
    .cfg_discharge_sel    (unit_discharge_sel[1]),
    .cfg_hold_sel         (unit_hold_sel[1]),
    .cfg_fairness_sel     (unit_fairness_sel[1]),
    .cfg_alloc_offset     (unit_alloc_offset[1]),
    .cfg_discharge_offset (unit_discharge_offset[1]),
    .cfg_bound            (unit_bound[1]),
    .beat_valid           (beat_valid),
    .beat_vector          (bcast_vector_q),
    .beat_pred            (bcast_pred_q),
    .beat_number          (beat_number),
    .clear                (unit_clear),
    .drain                (unit_drain),
    .hold                 (bist_select_q),
    .tag_write_enable     (tag_write_enable[1]),
    .tag_write_address    (tag_write_address[1]),
    .tag_write_data       (tag_write_data[1]),
    .tag_read_enable      (tag_read_enable[1]),
    .tag_read_address     (tag_read_address[1]),
    .tag_read_data        (tag_read_data[1]),
    .queue_write_enable   (queue_write_enable[1]),
    .queue_write_address  (queue_write_address[1]),
    .queue_write_data     (queue_write_data[1]),
    .queue_read_enable    (queue_read_enable[1]),
    .queue_read_address   (queue_read_address[1]),
    .queue_read_data      (queue_read_data[1]),
    .evt_trigger          (unit_evt_trigger[1]),
    .evt_discharge        (unit_evt_discharge[1]),
    .evt_violation        (unit_evt_violation[1]),
    .evt_overdue          (unit_evt_overdue[1]),
    .viol_valid           (violation_valid[1]),
    .viol_kind            (violation_kind[1]),
    .viol_tag             (violation_tag[1]),
    .viol_beat            (violation_beat[1]),
    .viol_fairness        (violation_fairness[1]),
    .lane_valid           (lane_valid[1]),
    .lane_kind            (lane_kind[1]),
    .lane_tag             (lane_tag[1]),
    .lane_beat            (lane_beat[1]),
    .lane_fairness        (lane_fairness[1]),
    .lane_ready           (lane_ready[1]),
    .drop_duplicate       (unit_drop_duplicate[1]),
    .drop_overflow        (unit_drop_overflow[1]),
    .fairness_count       (unit_fairness_count[1]),
    .any_pending          (unit_any_pending[1]),
    .long_lived_count     (unit_long_lived_count[1]),
    .drain_done           (unit_drain_done[1])
  );

  // Property unit 2
  lvc_property_unit u_unit2 (
    .clk                  (clk),
    .rst                  (rst),
    .cfg_enable           (unit_enable[2]),
    .cfg_kind             (unit_kind[2]),
    .cfg_trigger_sel      (unit_trigger_sel[2]),
    .cfg_discharge_sel    (unit_discharge_sel[2]),
    .cfg_hold_sel         (unit_hold_sel[2]),
    .cfg_fairness_sel     (unit_fairness_sel[2]),
    .cfg_alloc_offset     (unit_alloc_offset[2]),
    .cfg_discharge_offset (unit_discharge_offset[2]),
    .cfg_bound            (unit_bound[2]),
    .beat_valid           (beat_valid),
    .beat_vector          (bcast_vector_q),
    .beat_pred            (bcast_pred_q),
    .beat_number          (beat_number),
    .clear                (unit_clear),
    .drain                (unit_drain),
    .hold                 (bist_select_q),
    .tag_write_enable     (tag_write_enable[2]),
    .tag_write_address    (tag_write_address[2]),
    .tag_write_data       (tag_write_data[2]),
    .tag_read_enable      (tag_read_enable[2]),
    .tag_read_address     (tag_read_address[2]),
    .tag_read_data        (tag_read_data[2]),
    .queue_write_enable   (queue_write_enable[2]),
    .queue_write_address  (queue_write_address[2]),
    .queue_write_data     (queue_write_data[2]),
    .queue_read_enable    (queue_read_enable[2]),
    .queue_read_address   (queue_read_address[2]),
    .queue_read_data      (queue_read_data[2]),
    .evt_trigger          (unit_evt_trigger[2]),
    .evt_discharge        (unit_evt_discharge[2]),
    .evt_violation        (unit_evt_violation[2]),
    .evt_overdue          (unit_evt_overdue[2]),
    .viol_valid           (violation_valid[2]),
    .viol_kind            (violation_kind[2]),
    .viol_tag             (violation_tag[2]),
    .viol_beat            (violation_beat[2]),
    .viol_fairness        (violation_fairness[2]),
    .lane_valid           (lane_valid[2]),
    .lane_kind            (lane_kind[2]),
    .lane_tag             (lane_tag[2]),
    .lane_beat            (lane_beat[2]),
    .lane_fairness        (lane_fairness[2]),
    .lane_ready           (lane_ready[2]),
    .drop_duplicate       (unit_drop_duplicate[2]),
    .drop_overflow        (unit_drop_overflow[2]),
    .fairness_count       (unit_fairness_count[2]),
    .any_pending          (unit_any_pending[2]),
    .long_lived_count     (unit_long_lived_count[2]),
    .drain_done           (unit_drain_done[2])
  );

  // Property unit 3
  lvc_property_unit u_unit3 (
    .clk                  (clk),
    .rst                  (rst),
    .cfg_enable           (unit_enable[3]),
    .cfg_kind             (unit_kind[3]),
    .cfg_trigger_sel      (unit_trigger_sel[3]),
    .cfg_discharge_sel    (unit_discharge_sel[3]),
    .cfg_hold_sel         (unit_hold_sel[3]),
    .cfg_fairness_sel     (unit_fairness_sel[3]),
    .cfg_alloc_offset     (unit_alloc_offset[3]),
    .cfg_discharge_offset (unit_discharge_offset[3]),
    .cfg_bound            (unit_bound[3]),
    .beat_valid           (beat_valid),
    .beat_vector          (bcast_vector_q),
    .beat_pred            (bcast_pred_q),
    .beat_number          (beat_number),
    .clear                (unit_clear),
    .drain                (unit_drain),
    .hold                 (bist_select_q),
    .tag_write_enable     (tag_write_enable[3]),
    .tag_write_address    (tag_write_address[3]),
    .tag_write_data       (tag_write_data[3]),
    .tag_read_enable      (tag_read_enable[3]),
    .tag_read_address     (tag_read_address[3]),
    .tag_read_data        (tag_read_data[3]),
    .queue_write_enable   (queue_write_enable[3]),
    .queue_write_address  (queue_write_address[3]),
    .queue_write_data     (queue_write_data[3]),
    .queue_read_enable    (queue_read_enable[3]),
    .queue_read_address   (queue_read_address[3]),
    .queue_read_data      (queue_read_data[3]),
    .evt_trigger          (unit_evt_trigger[3]),
    .evt_discharge        (unit_evt_discharge[3]),
    .evt_violation        (unit_evt_violation[3]),
    .evt_overdue          (unit_evt_overdue[3]),
    .viol_valid           (violation_valid[3]),
    .viol_kind            (violation_kind[3]),
    .viol_tag             (violation_tag[3]),
    .viol_beat            (violation_beat[3]),
    .viol_fairness        (violation_fairness[3]),
    .lane_valid           (lane_valid[3]),
    .lane_kind            (lane_kind[3]),
    .lane_tag             (lane_tag[3]),
    .lane_beat            (lane_beat[3]),
    .lane_fairness        (lane_fairness[3]),
    .lane_ready           (lane_ready[3]),
    .drop_duplicate       (unit_drop_duplicate[3]),
    .drop_overflow        (unit_drop_overflow[3]),
    .fairness_count       (unit_fairness_count[3]),
    .any_pending          (unit_any_pending[3]),
    .long_lived_count     (unit_long_lived_count[3]),
    .drain_done           (unit_drain_done[3])
  );

  // Memories
  lvc_sram_collar u_unit0_tag_mem (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (tag_write_enable[0]),
    .write_address  (tag_write_address[0]),
    .write_data     (tag_write_data[0]),
    .read_enable    (tag_read_enable[0]),
    .read_address   (tag_read_address[0]),
    .read_data      (tag_read_data[0]),
    .bist_select    (bist_select_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_address   (bist_addr_q),
    .bist_value     (bist_value_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_finish    (bist_finish_q),
    .result_done    (result_done[0]),
    .result_fail    (result_fail[0]),
    .result_address (result_address[0])
  );

  lvc_sram_collar u_unit0_queue_mem (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (queue_write_enable[0]),
    .write_address  (queue_write_address[0]),
    .write_data     (queue_write_data[0]),
    .read_enable    (queue_read_enable[0]),
    .read_address   (queue_read_address[0]),
    .read_data      (queue_read_data[0]),
    .bist_select    (bist_select_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_address   (bist_addr_q),
    .bist_value     (bist_value_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_finish    (bist_finish_q),
    .result_done    (result_done[1]),
    .result_fail    (result_fail[1]),
    .result_address (result_address[1])
  );

  lvc_sram_collar u_unit1_tag_mem (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (tag_write_enable[1]),
    .write_address  (tag_write_address[1]),
    .write_data     (tag_write_data[1]),
    .read_enable    (tag_read_enable[1]),
    .read_address   (tag_read_address[1]),
    .read_data      (tag_read_data[1]),
    .bist_select    (bist_select_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_address   (bist_addr_q),
    .bist_value     (bist_value_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_finish    (bist_finish_q),
    .result_done    (result_done[2]),
    .result_fail    (result_fail[2]),
    .result_address (result_address[2])
  );

  lvc_sram_collar u_unit1_queue_mem (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (queue_write_enable[1]),
    .write_address  (queue_write_address[1]),
    .write_data     (queue_write_data[1]),
    .read_enable    (queue_read_enable[1]),
    .read_address   (queue_read_address[1]),
    .read_data      (queue_read_data[1]),
    .bist_select    (bist_select_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_address   (bist_addr_q),
    .bist_value     (bist_value_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_finish    (bist_finish_q),
    .result_done    (result_done[3]),
    .result_fail    (result_fail[3]),
    .result_address (result_address[3])
  );

  lvc_sram_collar u_unit2_tag_mem (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (tag_write_enable[2]),
    .write_address  (tag_write_address[2]),
    .write_data     (tag_write_data[2]),
    .read_enable    (tag_read_enable[2]),
    .read_address   (tag_read_address[2]),
    .read_data      (tag_read_data[2]),
    .bist_select    (bist_select_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_address   (bist_addr_q),
    .bist_value     (bist_value_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_finish    (bist_finish_q),
    .result_done    (result_done[4]),
    .result_fail    (result_fail[4]),
    .result_address (result_address[4])
  );

  lvc_sram_collar u_unit2_queue_mem (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (queue_write_enable[2]),
    .write_address  (queue_write_address[2]),
    .write_data     (queue_write_data[2]),
    .read_enable    (queue_read_enable[2]),
    .read_address   (queue_read_address[2]),
    .read_data      (queue_read_data[2]),
    .bist_select    (bist_select_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_address   (bist_addr_q),
    .bist_value     (bist_value_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_finish    (bist_finish_q),
    .result_done    (result_done[5]),
    .result_fail    (result_fail[5]),
    .result_address (result_address[5])
  );

  lvc_sram_collar u_unit3_tag_mem (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (tag_write_enable[3]),
    .write_address  (tag_write_address[3]),
    .write_data     (tag_write_data[3]),
    .read_enable    (tag_read_enable[3]),
    .read_address   (tag_read_address[3]),
    .read_data      (tag_read_data[3]),
    .bist_select    (bist_select_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_address   (bist_addr_q),
    .bist_value     (bist_value_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_finish    (bist_finish_q),
    .result_done    (result_done[6]),
    .result_fail    (result_fail[6]),
    .result_address (result_address[6])
  );

  lvc_sram_collar u_unit3_queue_mem (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (queue_write_enable[3]),
    .write_address  (queue_write_address[3]),
    .write_data     (queue_write_data[3]),
    .read_enable    (queue_read_enable[3]),
    .read_address   (queue_read_address[3]),
    .read_data      (queue_read_data[3]),
    .bist_select    (bist_select_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_address   (bist_addr_q),
    .bist_value     (bist_value_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_finish    (bist_finish_q),
    .result_done    (result_done[7]),
    .result_fail    (result_fail[7]),
    .result_address (result_address[7])
  );

  // Queue the records, violation lanes first
  for (genvar unit = 0; unit < 4; unit++) begin : g_lane
    lvc_report_queue u_violation_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push_valid  (violation_valid[unit]),
      .push_record ({violation_kind[unit], violation_tag[unit], violation_beat[unit], violation_fairness[unit]}),
      .push_drop   (violation_drop[unit]),
      .ready       (violation_ready[unit]),
      .head_valid  (head_valid[unit]),
      .head_record (head_record[unit]),
      .pop         (pop[unit])
    );

    lvc_report_queue u_beat_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push_valid  (lane_valid[unit]),
      .push_record ({lane_kind[unit], lane_tag[unit], lane_beat[unit], lane_fairness[unit]}),
      .push_drop   (beat_drop[unit]),
      .ready       (lane_ready[unit]),
      .head_valid  (head_valid[unit + 4]),
      .head_record (head_record[unit + 4]),
      .pop         (pop[unit + 4])
    );

    // Check that a record which waits for room is never dropped
    assert property (@(posedge clk) disable iff (rst) !(beat_drop[unit] && lane_kind[unit] == KIND_UNRESOLVED));
  end

  lvc_slice_drops u_drops (
    .clk                 (clk),
    .rst                 (rst),
    .violation_drop      (violation_drop),
    .violation_kind      (violation_kind),
    .beat_drop           (beat_drop),
    .beat_kind           (lane_kind),
    .unit_drop_duplicate (unit_drop_duplicate),
    .unit_drop_overflow  (unit_drop_overflow),
    .drop_until          (drop_until),
    .drop_overdue        (drop_overdue),
    .drop_duplicate      (drop_duplicate),
    .drop_overflow       (drop_overflow)
  );

  lvc_report_output u_output (
    .clk         (clk),
    .rst         (rst),
    .head_valid  (head_valid),
    .head_record (head_record),
    .pop         (pop),
    .rpt_valid   (rpt_valid),
    .rpt_record  (rpt_record),
    .rpt_ready   (rpt_ready)
  );

  // Register the event flags at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_trigger <= '0;
      evt_discharge <= '0;
      evt_violation <= '0;
      evt_overdue <= '0;
    end else begin
      evt_trigger <= unit_evt_trigger;
      evt_discharge <= unit_evt_discharge;
      evt_violation <= unit_evt_violation;
      evt_overdue <= unit_evt_overdue;
    end
  end

  // Leave the chains to scan insertion
  assign scan_out = '0;

endmodule
