// Report output stage

module lvc_report_output (
  input  logic             clk,
  input  logic             rst,

  // Queue heads: violation lanes of units 0 to 3, then beat lanes of units 0 to 3
  input  logic [7:0]       head_valid,
  input  logic [7:0][66:0] head_record,
  output logic [7:0]       pop,

  // East edge
  output logic             rpt_valid,
  output logic [68:0]      rpt_record,
  input  logic             rpt_ready
);

  logic             rpt_ready_q;
  logic [2:0]       credit;
  logic             send;

  logic [1:0]       violation_first;
  logic [1:0]       beat_first;
  logic [3:0]       violation_grant;
  logic [3:0]       beat_grant;
  logic             violation_waiting;
  logic [3:0][68:0] violation_candidate;
  logic [3:0][68:0] beat_candidate;
  logic [68:0]      violation_record;
  logic [68:0]      beat_record;

  // Pick the first request at or after the pointer
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int step = 3; step >= 0; step--) begin
      index = first + 2'(step);
      if (request[index]) begin
        grant = '0;
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  // Arbitrate, violation lanes first
  assign violation_waiting = |head_valid[3:0];
  assign violation_grant = round_robin(head_valid[3:0], violation_first);
  assign beat_grant = round_robin(head_valid[7:4], beat_first);
  assign send = (credit != 3'd0) & (|head_valid);
  assign pop[3:0] = {4{send}} & violation_grant;
  assign pop[7:4] = {4{send & ~violation_waiting}} & beat_grant;

  // Insert the unit number
  for (genvar unit = 0; unit < 4; unit++) begin : g_candidate
    assign violation_candidate[unit] = {head_record[unit][66:64], 2'(unit), head_record[unit][63:0]};
    assign beat_candidate[unit] = {head_record[unit + 4][66:64], 2'(unit), head_record[unit + 4][63:0]};
  end

  // Select the granted record of each class
  always_comb begin
    violation_record = '0;
    beat_record = '0;
    for (int unit = 0; unit < 4; unit++) begin
      violation_record = violation_record | ({69{violation_grant[unit]}} & violation_candidate[unit]);
      beat_record = beat_record | ({69{beat_grant[unit]}} & beat_candidate[unit]);
    end
  end

  // Advance the round-robin pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      violation_first <= '0;
      beat_first <= '0;
    end else begin
      for (int unit = 0; unit < 4; unit++) begin
        if (pop[unit]) begin
          violation_first <= 2'(unit + 1);
        end
        if (pop[unit + 4]) begin
          beat_first <= 2'(unit + 1);
        end
      end
    end
  end

  // Count credits: four after reset, one spent per record, one returned per ready
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_ready_q <= 1'b0;
      credit <= 3'd4;
    end else begin
      rpt_ready_q <= rpt_ready;
      credit <= credit - 3'(send) + 3'(rpt_ready_q);
    end
  end

  // Drive the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rpt_record <= violation_waiting ? violation_record : beat_record;
    end
  end

  // Check that the top never returns more credits than it was given
  assert property (@(posedge clk) disable iff (rst) !(credit == 3'd4 && rpt_ready_q && !send));

endmodule
