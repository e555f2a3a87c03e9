// Register port tasks

// Perform one four-phase transfer, driving at the reg_clk falling edge
task automatic register_access(input logic write, input logic [15:0] address,
                               input logic [31:0] data, output logic [31:0] read_data);
  int waited;
  @(negedge reg_clk);
  reg_write = write;
  reg_addr = address;
  reg_wdata = data;
  reg_req = 1'b1;
  waited = 0;
  while (reg_ack !== 1'b1) begin
    @(negedge reg_clk);
    waited++;
    if (waited > 2000) begin
      $display("FAIL register: no acknowledge for address %04h after %0d cycles", address, waited);
      $finish;
    end
  end
  read_data = reg_rdata;
  reg_req = 1'b0;
  while (reg_ack !== 1'b0)
    @(negedge reg_clk);
endtask

task automatic register_write(input logic [15:0] address, input logic [31:0] data);
  logic [31:0] ignored;
  register_access(1'b1, address, data, ignored);
endtask

task automatic register_read(input logic [15:0] address, output logic [31:0] data);
  register_access(1'b0, address, 32'h0, data);
endtask
