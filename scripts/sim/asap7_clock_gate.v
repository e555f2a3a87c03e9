// ASAP7 clock gate model

// The kit's own model of this cell is built on a UDP, which Verilator cannot read. This
// one follows the cell's Liberty statetable: the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
