// ASAP7 test select cell model

// RTL simulations read the collar's select cell from here; netlist simulations translate
// every cell from the Liberty instead.
module AO22x1_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);
endmodule
