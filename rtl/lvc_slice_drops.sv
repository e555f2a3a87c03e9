// Drop counters

module lvc_slice_drops (
  input  logic            clk,
  input  logic            rst,

  // Records that found their queue full
  input  logic [3:0]      violation_drop,
  input  logic [3:0][2:0] violation_kind,
  input  logic [3:0]      beat_drop,
  input  logic [3:0][2:0] beat_kind,

  // Records lost inside the units
  input  logic [3:0]      unit_drop_duplicate,
  input  logic [3:0]      unit_drop_overflow,

  output logic [31:0]     drop_until,
  output logic [31:0]     drop_overdue,
  output logic [31:0]     drop_duplicate,
  output logic [31:0]     drop_overflow
);

  localparam logic [2:0] KIND_UNTIL = 3'd1;
  localparam logic [2:0] KIND_OVERDUE = 3'd2;
  localparam logic [2:0] KIND_DUPLICATE = 3'd3;
  localparam logic [2:0] KIND_OVERFLOW = 3'd4;

  logic [3:0] until_hit;
  logic [3:0] overdue_hit;
  logic [7:0] duplicate_hit;
  logic [7:0] overflow_hit;

  logic [2:0] until_step;
  logic [2:0] overdue_step;
  logic [3:0] duplicate_step;
  logic [3:0] overflow_step;

  function automatic logic [3:0] count_ones(input logic [7:0] hit);
    logic [3:0] sum;
    sum = '0;
    for (int index = 0; index < 8; index++) begin
      sum = sum + 4'(hit[index]);
    end
    return sum;
  endfunction

  // Sort the drops by kind
  always_ff @(posedge clk) begin
    if (rst) begin
      until_hit <= '0;
      overdue_hit <= '0;
      duplicate_hit <= '0;
      overflow_hit <= '0;
    end else begin
      for (int unit = 0; unit < 4; unit++) begin
        until_hit[unit] <= beat_drop[unit] & (beat_kind[unit] == KIND_UNTIL);
        duplicate_hit[unit] <= beat_drop[unit] & (beat_kind[unit] == KIND_DUPLICATE);
        overdue_hit[unit] <= violation_drop[unit] & (violation_kind[unit] == KIND_OVERDUE);
        overflow_hit[unit] <= violation_drop[unit] & (violation_kind[unit] == KIND_OVERFLOW);
      end
      duplicate_hit[7:4] <= unit_drop_duplicate;
      overflow_hit[7:4] <= unit_drop_overflow;
    end
  end

  // Add up the drops of one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      until_step <= '0;
      overdue_step <= '0;
      duplicate_step <= '0;
      overflow_step <= '0;
    end else begin
      until_step <= 3'(count_ones({4'b0, until_hit}));
      overdue_step <= 3'(count_ones({4'b0, overdue_hit}));
      duplicate_step <= count_ones(duplicate_hit);
      overflow_step <= count_ones(overflow_hit);
    end
  end

  // Accumulate
  lvc_slice_drop_counter #(.STEP_WIDTH(3)) u_until (
    .clk   (clk),
    .rst   (rst),
    .step  (until_step),
    .count (drop_until)
  );

  lvc_slice_drop_counter #(.STEP_WIDTH(3)) u_overdue (
    .clk   (clk),
    .rst   (rst),
    .step  (overdue_step),
    .count (drop_overdue)
  );

  lvc_slice_drop_counter #(.STEP_WIDTH(4)) u_duplicate (
    .clk   (clk),
    .rst   (rst),
    .step  (duplicate_step),
    .count (drop_duplicate)
  );

  lvc_slice_drop_counter #(.STEP_WIDTH(4)) u_overflow (
    .clk   (clk),
    .rst   (rst),
    .step  (overflow_step),
    .count (drop_overflow)
  );

endmodule
