// Probe input, predicates and broadcast

module lvc_probe_stage (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // West edge
  input  logic              probe_valid,
  input  logic [511:0]      probe_data,

  // Predicate registers
  input  logic [31:0][15:0] pred_mask,
  input  logic [31:0][15:0] pred_value,

  // Broadcast to the slices
  output logic              bcast_valid,
  output logic [511:0]      bcast_vector,
  output logic [31:0]       bcast_pred
);

  logic         input_valid;
  logic [511:0] input_data;
  logic         compare_valid;

  // Capture every cycle; a beat during reset is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= probe_data;
  end

  // Delay the valid bit on the free-running clock
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      compare_valid <= input_valid;
      bcast_valid <= compare_valid;
    end
  end

  // Gate each group of four fields by the valid bit of its stage
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic        compare_clk;
    logic        bcast_clk;
    logic [63:0] group_data;
    logic [63:0] compare_vector;
    logic [3:0]  compare_pred;
    logic [63:0] group_vector;
    logic [3:0]  group_pred;

    lvc_clock_gate u_compare_gate (
      .clk       (clk),
      .enable    (input_valid),
      .scan_en   (scan_en),
      .gated_clk (compare_clk)
    );

    lvc_clock_gate u_bcast_gate (
      .clk       (clk),
      .enable    (compare_valid),
      .scan_en   (scan_en),
      .gated_clk (bcast_clk)
    );

    assign group_data = input_data[64*group +: 64];

    // Compare each field under its mask
    always_ff @(posedge compare_clk) begin
      compare_vector <= group_data;
      for (int field = 0; field < 4; field++) begin
        compare_pred[field] <= ((group_data[16*field +: 16] ^ pred_value[4*group + field])
                               & pred_mask[4*group + field]) == 16'h0000;
      end
    end

    always_ff @(posedge bcast_clk) begin
      group_vector <= compare_vector;
      group_pred <= compare_pred;
    end

    assign bcast_vector[64*group +: 64] = group_vector;
    assign bcast_pred[4*group +: 4] = group_pred;
  end

endmodule
