// Test select

module lvc_test_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic             select_n,
  input  logic [WIDTH-1:0] test,
  input  logic [WIDTH-1:0] functional,
  output logic [WIDTH-1:0] selected
);

  // Place one cell per bit. Synthesis is free to split a plain multiplexer into two gates on
  // the functional input, and a macro input may carry only one gate of test logic.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    AO22x1_ASAP7_75t_R u_cell (
      .A1 (select),
      .A2 (test[index]),
      .B1 (select_n),
      .B2 (functional[index]),
      .Y  (selected[index])
    );
  end

endmodule
