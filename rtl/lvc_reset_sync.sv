// Reset synchronizer

module lvc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Sample the pin without an asynchronous reset, because no ASAP7 scan flop has one
  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
