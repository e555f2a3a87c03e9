// Four-state reset check of lvc_top
`timescale 1ns/1ps

module lvc_xcheck_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         probe_valid = 1'b0;
  logic [511:0] probe_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [274:0] scan_in = '0;
  wire          viol_valid;
  wire  [71:0]  viol_record;
  wire          stop_req;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [274:0] scan_out;

  lvc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .probe_valid (probe_valid),
    .probe_data  (probe_data),
    .viol_valid  (viol_valid),
    .viol_record (viol_record),
    .stop_req    (stop_req),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "register_access.svh"

  // Clocks: clk at 1.0 ns, reg_clk at 4.0 ns with its own phase
  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Check every control output at each clk falling edge once checking has begun. The
  // control outputs are the top's viol_valid, stop_req and reg_ack, and the control wires
  // between the top and its slices in both directions. Record and read data count only
  // while their valid or acknowledge is high.
  int  errors = 0;
  bit  checking = 1'b0;
  int  cycle = 0;

  task automatic expect_known(input string name, input bit unknown, input string value);
    if (unknown) begin
      errors++;
      if (errors <= 20)
        $display("FAIL cycle %0d: %s is %s", cycle, name, value);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (checking) begin
      expect_known("viol_valid", $isunknown(viol_valid), $sformatf("%h", viol_valid));
      expect_known("stop_req", $isunknown(stop_req), $sformatf("%h", stop_req));
      expect_known("reg_ack", $isunknown(reg_ack), $sformatf("%h", reg_ack));
      expect_known("slice rpt_valid", $isunknown(dut.rpt_valid), $sformatf("%h", dut.rpt_valid));
      expect_known("slice ctl_done", $isunknown(dut.ctl_done), $sformatf("%h", dut.ctl_done));
      expect_known("slice cfg_rvalid", $isunknown(dut.cfg_rvalid), $sformatf("%h", dut.cfg_rvalid));
      expect_known("slice evt_trigger", $isunknown(dut.evt_trigger), $sformatf("%h", dut.evt_trigger));
      expect_known("slice evt_discharge", $isunknown(dut.evt_discharge), $sformatf("%h", dut.evt_discharge));
      expect_known("slice evt_violation", $isunknown(dut.evt_violation), $sformatf("%h", dut.evt_violation));
      expect_known("slice evt_overdue", $isunknown(dut.evt_overdue), $sformatf("%h", dut.evt_overdue));
      expect_known("slice_rst_n", $isunknown(dut.slice_rst_n), $sformatf("%h", dut.slice_rst_n));
      expect_known("bcast_valid", $isunknown(dut.bcast_valid), $sformatf("%h", dut.bcast_valid));
      expect_known("cfg_valid", $isunknown(dut.cfg_valid), $sformatf("%h", dut.cfg_valid));
      expect_known("rpt_ready", $isunknown(dut.rpt_ready), $sformatf("%h", dut.rpt_ready));
      expect_known("ctl_drain", $isunknown(dut.ctl_drain), $sformatf("%h", dut.ctl_drain));
      expect_known("ctl_clear", $isunknown(dut.ctl_clear), $sformatf("%h", dut.ctl_clear));
      expect_known("bist_select", $isunknown(dut.bist_select), $sformatf("%h", dut.bist_select));
      expect_known("bist_write", $isunknown(dut.bist_write), $sformatf("%h", dut.bist_write));
      expect_known("bist_read", $isunknown(dut.bist_read), $sformatf("%h", dut.bist_read));
      expect_known("bist_clear", $isunknown(dut.bist_clear), $sformatf("%h", dut.bist_clear));
      expect_known("bist_finish", $isunknown(dut.bist_finish), $sformatf("%h", dut.bist_finish));
      if (viol_valid === 1'b1)
        expect_known("viol_record with viol_valid", $isunknown(viol_record), $sformatf("%h", viol_record));
      if (reg_ack === 1'b1)
        expect_known("reg_rdata with reg_ack", $isunknown(reg_rdata), $sformatf("%h", reg_rdata));
    end
  end

  // Send one beat of a known random vector
  task automatic send_beat();
    @(negedge clk);
    probe_valid = 1'b1;
    for (int word = 0; word < 16; word++)
      probe_data[32*word +: 32] = $urandom;
    @(negedge clk);
    probe_valid = 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    $display("xcheck: both resets low from time 0, every flop and memory word unknown");

    // Hold both resets for their minimum lengths: 32 clk cycles and 8 reg_clk cycles
    fork
      begin
        repeat (8) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (32) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("xcheck: rst_n held for 32 clk cycles, reg_rst_n for 8 reg_clk cycles; checking control outputs from cycle %0d", cycle);

    // Access the registers from the first reg_clk cycle after the resets
    register_read(16'h0008, value);
    $display("xcheck: RSTAT %08h", value);
    register_read(16'h0000, value);
    $display("xcheck: ID %08h", value);
    if (value !== 32'h4C564301) begin
      errors++;
      $display("FAIL ID reads %08h", value);
    end
    register_read(16'h0003, value);
    $display("xcheck: STATUS %08h", value);
    register_read(16'h1028, value);
    $display("xcheck: slice 0 SLICE_STATUS %08h", value);
    register_read(16'h1734, value);
    $display("xcheck: slice 7 BIST_RESULT 4 %08h", value);
    register_write(16'h0001, 32'h1);
    register_read(16'h0040, value);
    $display("xcheck: TRIGGERS_LO %08h", value);

    // Send beats with every unit disabled, then idle
    for (int beat = 0; beat < 64; beat++)
      send_beat();
    repeat (100) @(posedge clk);
    register_read(16'h0046, value);
    $display("xcheck: BEATS_LO %08h after 64 beats", value);

    checking = 1'b0;
    $display("xcheck: %0d cycles checked, %0d unknown samples", cycle - 32, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
