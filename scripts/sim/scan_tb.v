// Scan shift bench
`timescale 1ns/1ps

// scan_shift.py writes the included files and the memory images beside the bench. It
// defines SCAN_PORTS and SCAN_CYCLES on the command line.
module lvc_scan_tb;

  localparam integer PORTS = `SCAN_PORTS;
  localparam integer CYCLES = `SCAN_CYCLES;

  reg              clk = 1'b0;
  reg              scan_en = 1'b1;
  reg  [PORTS-1:0] scan_in = {PORTS{1'b0}};
  wire [PORTS-1:0] scan_out;

  reg  [PORTS-1:0] pattern [0:CYCLES-1];
  reg  [31:0]      length [0:PORTS-1];
  integer          cycle;
  integer          port;
  integer          errors = 0;
  integer          compared = 0;
  integer          flops_checked = 0;
  reg  [PORTS-1:0] port_failed = {PORTS{1'b0}};

  `include "scan_dut.vh"

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Compare one flop's QN with the bit shifted in position + 1 stages ago. The chain file
  // marks the flops that hold the complement of that bit; QN gives the opposite.
  task check_flop(input integer chain, input integer position, input reg inverted, input reg value);
    reg expected;
    begin
      expected = ~(pattern[CYCLES - 1 - position][chain] ^ inverted);
      flops_checked = flops_checked + 1;
      if (value !== expected) begin
        errors = errors + 1;
        if (errors <= 40)
          $display("FAIL chain %0d flop %0d: QN is %b, expected %b", chain, position, value, expected);
      end
    end
  endtask

  initial begin
    $readmemh("pattern.hex", pattern);
    $readmemh("lengths.hex", length);
    $display("scan: shifting %0d cycles into %0d chains with scan_en high", CYCLES, PORTS);

    // Drive each bit at the falling edge and compare scan_out after the rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      for (port = 0; port < PORTS; port = port + 1) begin
        if (cycle + 1 >= length[port]) begin
          compared = compared + 1;
          if (scan_out[port] !== (pattern[cycle + 1 - length[port]][port] ^ length[port][0])) begin
            errors = errors + 1;
            if (!port_failed[port])
              $display("FAIL scan_out[%0d] at cycle %0d: %b, expected %b (chain of %0d flops)",
                       port, cycle, scan_out[port],
                       pattern[cycle + 1 - length[port]][port] ^ length[port][0], length[port]);
            port_failed[port] = 1'b1;
          end
        end
      end
    end
    $display("scan: %0d scan_out bits compared, %0d ports failed", compared, count_failed(port_failed));

    // Compare every flop against the chain file's order
    `include "scan_flops.vh"
    $display("scan: %0d flops compared", flops_checked);

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d", errors);
    $finish;
  end

  function integer count_failed(input [PORTS-1:0] failed);
    integer index;
    begin
      count_failed = 0;
      for (index = 0; index < PORTS; index = index + 1)
        count_failed = count_failed + failed[index];
    end
  endfunction

endmodule
