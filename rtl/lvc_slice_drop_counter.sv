// Drop counter

module lvc_slice_drop_counter #(
  parameter int STEP_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic [7:0]  low;
  logic [23:0] high;
  logic [23:0] high_incremented;
  logic [8:0]  low_sum;

  // Add the step to the low byte only
  assign low_sum = {1'b0, low} + 9'(step);

  // Take the upper bits from a precomputed increment. A step of at most 8 leaves at least
  // 31 cycles between carries, so the increment is always current when a carry needs it.
  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      high <= '0;
      high_incremented <= 24'd1;
    end else begin
      low <= low_sum[7:0];
      if (low_sum[8]) begin
        high <= high_incremented;
      end
      high_incremented <= high + 24'd1;
    end
  end

  assign count = {high, low};

  // Check the spacing of carries that the precomputed increment relies on
  assert property (@(posedge clk) disable iff (rst) !low_sum[8] || high_incremented == high + 24'd1);

endmodule
