// Overdue window compare
module lvc_unit_overdue (
  input  logic [23:0] stored,
  input  logic [23:0] low,
  input  logic [23:0] high,
  input  logic        wrapped,
  output logic        overdue
);

  // An obligation is overdue by count F when its stored fairness lies in the window from
  // F + 1 to F - bound - 1, taken modulo 2^24. wrapped tells that the window crosses zero.
  logic at_or_above_low;
  logic at_or_below_high;

  assign at_or_above_low = stored >= low;
  assign at_or_below_high = stored <= high;
  assign overdue = wrapped ? (at_or_above_low | at_or_below_high) : (at_or_above_low & at_or_below_high);

endmodule
