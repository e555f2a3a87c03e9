// Memory BIST bench
`timescale 1ns/1ps

module lvc_bist_tb;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_COMMAND = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_SLICE = 16'h1000;
  localparam logic [7:0]  LOC_BIST_RESULT = 8'h30;
  localparam logic [31:0] COMMAND_BIST_START = 32'h8;
  localparam int          STATUS_BIST_ACTIVE = 3;
  localparam int          STATUS_BIST_DONE = 4;
  localparam int          STATUS_BIST_PASS = 5;
  localparam int          TIMEOUT_CYCLES = 12000;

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

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // No record or stop request may come from the March data
  int records = 0;

  always @(posedge clk) begin
    if (rst_n && viol_valid === 1'b1)
      records <= records + 1;
  end

  logic [31:0] value;
  logic [31:0] status;
  int          errors = 0;
  int          start_cycle;
  int          done_cycle;
  int          failing = 0;
  int          fault_instance;
  int          fault_address;
  int          fault_bit;
  int          fault_value;

  initial begin
    // Inject a stuck-at fault into one memory where asked
    if ($value$plusargs("fault_instance=%d", fault_instance)) begin
      if (!$value$plusargs("fault_address=%d", fault_address))
        fault_address = 0;
      if (!$value$plusargs("fault_bit=%d", fault_bit))
        fault_bit = 0;
      if (!$value$plusargs("fault_value=%d", fault_value))
        fault_value = 0;
      lvc_sram_fault_pkg::fault_instance = fault_instance;
      lvc_sram_fault_pkg::fault_address = 7'(fault_address);
      lvc_sram_fault_pkg::fault_bit = 6'(fault_bit);
      lvc_sram_fault_pkg::fault_value = fault_value[0];
      lvc_sram_fault_pkg::fault_enable = 1'b1;
      $display("bist: stuck-at-%0d fault in memory model %0d, address %0d, bit %0d", fault_value,
               fault_instance, fault_address, fault_bit);
    end

    // Reset both domains, longer than their minimum lengths
    fork
      begin
        repeat (10) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    $display("bist: %0d memory models, resets released at cycle %0d", lvc_sram_fault_pkg::instances,
             cycle);
    if (lvc_sram_fault_pkg::instances != 64) begin
      errors++;
      $display("FAIL %0d memory models, expected 64", lvc_sram_fault_pkg::instances);
    end

    register_read(ADDR_ID, value);
    $display("bist: ID %08h", value);
    if (value !== 32'h4C564301) begin
      errors++;
      $display("FAIL ID reads %08h, expected 4c564301", value);
    end

    // Start the March run and wait for bist_done
    register_write(ADDR_COMMAND, COMMAND_BIST_START);
    start_cycle = cycle;
    $display("bist: bist_start acknowledged at cycle %0d", start_cycle);
    status = '0;
    while (status[STATUS_BIST_DONE] !== 1'b1) begin
      register_read(ADDR_STATUS, status);
      if ($isunknown(status) || cycle - start_cycle > TIMEOUT_CYCLES) begin
        $display("FAIL STATUS %08h at cycle %0d, %0d cycles after bist_start", status, cycle,
                 cycle - start_cycle);
        $display("BIST FAIL");
        $finish;
      end
    end
    done_cycle = cycle;
    $display("bist: STATUS %08h at cycle %0d, %0d cycles after bist_start", status, done_cycle,
             done_cycle - start_cycle);
    if (status[STATUS_BIST_ACTIVE] !== 1'b0) begin
      errors++;
      $display("FAIL bist_active still set with bist_done");
    end

    // Read every macro's result
    for (int s = 0; s < 8; s++) begin
      for (int m = 0; m < 8; m++) begin
        register_read(ADDR_SLICE + 16'(s) * 16'h100 + 16'(LOC_BIST_RESULT) + 16'(m), value);
        $display("bist: result slice %0d memory %0d value %08h done %0d fail %0d address %0d", s, m,
                 value, value[0], value[1], value[14:8]);
        if (value !== 32'h1)
          failing++;
        if ($isunknown(value) || value[0] !== 1'b1 || (value & ~32'h00007F03) != 0) begin
          errors++;
          $display("FAIL BIST_RESULT of slice %0d memory %0d is %08h", s, m, value);
        end
      end
    end

    if (records != 0) begin
      errors++;
      $display("FAIL %0d records at viol_record during BIST", records);
    end
    if (stop_req !== 1'b0) begin
      errors++;
      $display("FAIL stop_req is %b after BIST", stop_req);
    end
    $display("bist: bist_pass %0d, %0d of 64 memories fail", status[STATUS_BIST_PASS], failing);
    if (errors == 0 && failing == 0 && status[STATUS_BIST_PASS] === 1'b1)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  end

endmodule
