// Liveness checker top level

module lvc_top (
  // West edge
  input  logic         clk,
  input  logic         rst_n,
  input  logic         probe_valid,
  input  logic [511:0] probe_data,

  // East edge
  output logic         viol_valid,
  output logic [71:0]  viol_record,
  output logic         stop_req,

  // South edge, register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // South edge, scan
  input  logic         scan_en,
  input  logic [274:0] scan_in,
  output logic [274:0] scan_out
);

  // Resets
  logic rst;
  logic reg_rst;
  logic handshake_rst;
  logic slice_rst_n;

  // Broadcast
  logic              bcast_valid;
  logic [511:0]      bcast_vector;
  logic [31:0]       bcast_pred;
  logic [31:0][15:0] pred_mask;
  logic [31:0][15:0] pred_value;

  // Slice outputs, bit 4 * slice + unit for the event flags
  logic [31:0]       evt_trigger;
  logic [31:0]       evt_discharge;
  logic [31:0]       evt_violation;
  logic [31:0]       evt_overdue;
  logic [7:0]        rpt_valid;
  logic [7:0][68:0]  rpt_record;
  logic [7:0]        rpt_ready;
  logic [7:0]        ctl_done;
  logic [7:0]        cfg_rvalid;
  logic [7:0][31:0]  cfg_rdata;

  // Slice register buses
  logic [7:0]        cfg_valid;
  logic              cfg_write;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_wdata;

  // Commands and status
  logic              stop_enable;
  logic [31:0]       stop_mask;
  logic              clear_stop;
  logic              ctl_drain;
  logic              ctl_clear;
  logic              bist_start;
  logic              snapshot;
  logic              drain_active;
  logic              merge_empty;
  logic              counter_read;
  logic              counter_write;
  logic [4:0]        counter_address;
  logic [31:0]       counter_data;

  // Register handshake
  logic              request;
  logic              request_write;
  logic [15:0]       request_addr;
  logic [31:0]       request_wdata;
  logic              response_ack;
  logic [31:0]       response_data;
  logic              local_strobe;
  logic              access_write;
  logic [15:0]       access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       read_data;

  // Memory BIST
  logic              bist_select;
  logic              bist_write;
  logic              bist_read;
  logic [6:0]        bist_addr;
  logic              bist_value;
  logic              bist_checker;
  logic              bist_clear;
  logic              bist_finish;
  logic              bist_claim;
  logic              bist_cfg_valid;
  logic [7:0]        bist_cfg_addr;
  logic              slice_busy;
  logic              answer_valid;
  logic [7:0]        result_done;
  logic [7:0]        result_fail;
  logic              bist_active;
  logic              bist_done;
  logic              bist_pass;

  // Synchronize the resets; the clk side of the handshake takes reg_rst_n
  lvc_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  lvc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst       (reg_rst)
  );

  lvc_reset_sync u_handshake_reset_sync (
    .clk       (clk),
    .rst_n_pin (reg_rst_n),
    .rst       (handshake_rst)
  );

  // Register the slice reset
  always_ff @(posedge clk) begin
    slice_rst_n <= !rst;
  end

  // Probe input, predicates and broadcast
  lvc_probe_stage u_probe_stage (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .probe_valid  (probe_valid),
    .probe_data   (probe_data),
    .pred_mask    (pred_mask),
    .pred_value   (pred_value),
    .bcast_valid  (bcast_valid),
    .bcast_vector (bcast_vector),
    .bcast_pred   (bcast_pred)
  );

  // Slices
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    lvc_slice u_slice (
      .clk           (clk),
      .rst_n         (slice_rst_n),
      .bcast_valid   (bcast_valid),
      .bcast_vector  (bcast_vector),
      .bcast_pred    (bcast_pred),
      .cfg_valid     (cfg_valid[slice]),
      .cfg_write     (cfg_write),
      .cfg_addr      (cfg_addr),
      .cfg_wdata     (cfg_wdata),
      .cfg_rvalid    (cfg_rvalid[slice]),
      .cfg_rdata     (cfg_rdata[slice]),
      .bist_select   (bist_select),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_addr     (bist_addr),
      .bist_value    (bist_value),
      .bist_checker  (bist_checker),
      .bist_clear    (bist_clear),
      .bist_finish   (bist_finish),
      .ctl_drain     (ctl_drain),
      .ctl_clear     (ctl_clear),
      .ctl_done      (ctl_done[slice]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[32*slice +: 32]),
      .scan_out      (scan_out[32*slice +: 32]),
      .evt_trigger   (evt_trigger[4*slice +: 4]),
      .evt_discharge (evt_discharge[4*slice +: 4]),
      .evt_violation (evt_violation[4*slice +: 4]),
      .evt_overdue   (evt_overdue[4*slice +: 4]),
      .rpt_valid     (rpt_valid[slice]),
      .rpt_record    (rpt_record[slice]),
      .rpt_ready     (rpt_ready[slice])
    );
  end

  // Tie the top's own chains until scan is stitched
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[274:256];
  assign scan_out[274:256] = '0;

  // Count a beat as not checked where the slices drop it: in the cycle of a drain command,
  // while draining or drained, and in BIST. The slices stay drained until a clear reaches
  // them or they enter BIST, which comes a few cycles after an accepted BIST start has
  // ended the drain in the register file; drain_held follows that state. A beat in the
  // cycle of a clear reaches the slices together with it and is checked as the first beat
  // of the new run.
  logic beat_not_checked;
  logic drain_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_held <= 1'b0;
    end else begin
      drain_held <= (drain_held || ctl_drain) && !ctl_clear && !bist_select;
    end
  end

  assign beat_not_checked = bcast_valid && (bist_select || ((ctl_drain || drain_held) && !ctl_clear));

  // Event counting
  lvc_event_counters u_event_counters (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .evt_trigger      (evt_trigger),
    .evt_discharge    (evt_discharge),
    .evt_violation    (evt_violation),
    .evt_overdue      (evt_overdue),
    .beat             (bcast_valid),
    .beat_not_checked (beat_not_checked),
    .snapshot         (snapshot),
    .read_strobe      (counter_read),
    .address          (counter_address),
    .read_data        (counter_data),
    .write_strobe     (counter_write),
    .write_data       (access_wdata)
  );

  // Stop request
  lvc_stop_logic u_stop_logic (
    .clk           (clk),
    .rst           (rst),
    .evt_violation (evt_violation),
    .evt_overdue   (evt_overdue),
    .stop_mask     (stop_mask),
    .stop_enable   (stop_enable),
    .clear_stop    (clear_stop),
    .stop_req      (stop_req)
  );

  // Report merge
  lvc_report_merge u_report_merge (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rpt_valid   (rpt_valid),
    .rpt_record  (rpt_record),
    .rpt_ready   (rpt_ready),
    .viol_valid  (viol_valid),
    .viol_record (viol_record),
    .empty       (merge_empty)
  );

  // Register port
  lvc_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .response_ack     (response_ack),
    .response_data    (response_data),
    .clk_domain_rst_n (slice_rst_n)
  );

  lvc_reg_bridge u_reg_bridge (
    .clk            (clk),
    .handshake_rst  (handshake_rst),
    .rst            (rst),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_ack   (response_ack),
    .response_data  (response_data),
    .local_strobe   (local_strobe),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (read_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .bist_claim     (bist_claim),
    .bist_cfg_valid (bist_cfg_valid),
    .bist_cfg_addr  (bist_cfg_addr),
    .slice_busy     (slice_busy),
    .answer_valid   (answer_valid),
    .result_done    (result_done),
    .result_fail    (result_fail)
  );

  // Register file
  lvc_reg_file u_reg_file (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .local_strobe    (local_strobe),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .read_data       (read_data),
    .stop_enable     (stop_enable),
    .stop_mask       (stop_mask),
    .pred_mask       (pred_mask),
    .pred_value      (pred_value),
    .clear_stop      (clear_stop),
    .ctl_drain       (ctl_drain),
    .ctl_clear       (ctl_clear),
    .bist_start      (bist_start),
    .snapshot        (snapshot),
    .counter_read    (counter_read),
    .counter_write   (counter_write),
    .counter_address (counter_address),
    .counter_data    (counter_data),
    .drain_active    (drain_active),
    .ctl_done        (ctl_done),
    .merge_empty     (merge_empty),
    .stop_req        (stop_req),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass)
  );

  // Memory BIST
  lvc_bist_controller u_bist_controller (
    .clk          (clk),
    .rst          (rst),
    .start        (bist_start),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .cfg_claim    (bist_claim),
    .cfg_valid    (bist_cfg_valid),
    .cfg_addr     (bist_cfg_addr),
    .slice_busy   (slice_busy),
    .answer_valid (answer_valid),
    .result_done  (result_done),
    .result_fail  (result_fail),
    .bist_active  (bist_active),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass)
  );

endmodule
