// Statistic counter

module lvc_stat_counter #(
  parameter int STEP_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  load,
  input  logic [47:0]           load_value,
  output logic [47:0]           value
);

  logic [8:0] low_sum;
  logic [3:0] byte_full;
  logic [4:0] byte_step;

  // Add into the low byte
  assign low_sum = {1'b0, value[7:0]} + 9'(step);

  // Step an upper byte when the low byte carries and every upper byte below it is full.
  // The full flags are registered from the current value: a step below 128 makes the
  // low byte carry at most every other cycle, so the flags are up to date at each carry.
  // A load sets the flags from the loaded value, so a carry right after it is also exact.
  assign byte_step[0] = low_sum[8];

  for (genvar index = 1; index < 5; index++) begin : g_step
    assign byte_step[index] = low_sum[8] && byte_full[index-1:0] == '1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_full <= '0;
    end else if (load) begin
      for (int index = 0; index < 4; index++) begin
        byte_full[index] <= load_value[8*index + 8 +: 8] == 8'hFF;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        byte_full[index] <= value[8*index + 8 +: 8] == 8'hFF;
      end
    end
  end

  // Count, or load a preset in place of the step
  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
    end else if (load) begin
      value <= load_value;
    end else begin
      value[7:0] <= low_sum[7:0];
      for (int index = 0; index < 5; index++) begin
        if (byte_step[index]) begin
          value[8*index + 8 +: 8] <= value[8*index + 8 +: 8] + 8'd1;
        end
      end
    end
  end

endmodule
