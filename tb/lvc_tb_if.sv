// Crenelo-LVC testbench signals
interface lvc_tb_if;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic probe_valid = 0;
  logic [511:0] probe_data = '0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 0;
  logic [274:0] scan_in = '0;
  logic viol_valid;
  logic [71:0] viol_record;
  logic stop_req;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [274:0] scan_out;

  // Rising edges of clk so far: after edge e, cycle == e
  int cycle = 0;

  // Request as the design saw it at the last reg_clk edge
  logic reg_req_seen = 0;
  logic reg_write_seen = 0;

  always @(posedge reg_clk) begin
    reg_req_seen <= reg_req;
    reg_write_seen <= reg_write;
  end

  function real time_ns();
    return $realtime;
  endfunction
endinterface
