// Stop request

module lvc_stop_logic (
  input  logic        clk,
  input  logic        rst,

  // Slice event flags, bit 4 * slice + unit
  input  logic [31:0] evt_violation,
  input  logic [31:0] evt_overdue,

  // Control
  input  logic [31:0] stop_mask,
  input  logic        stop_enable,
  input  logic        clear_stop,

  // East edge
  output logic        stop_req
);

  logic stop_hit;

  assign stop_hit = stop_enable && ((evt_violation | evt_overdue) & stop_mask) != 32'h0;

  // Hold until cleared; a violation in the cycle of the clear keeps it set
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_req <= 1'b0;
    end else begin
      stop_req <= (stop_req && !clear_stop) || stop_hit;
    end
  end

endmodule
