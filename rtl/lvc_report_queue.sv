// Report queue

module lvc_report_queue #(
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Record from the unit
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_record,
  output logic             push_drop,
  output logic             ready,

  // Record to the output stage
  output logic             head_valid,
  output logic [WIDTH-1:0] head_record,
  input  logic             pop
);

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             full;
  logic             push;

  // Drop a record that finds four records queued, whatever leaves in the same cycle
  assign full = count[2];
  assign push = push_valid & ~full;
  assign push_drop = push_valid & full;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // Update pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      head_valid <= (count_next != 3'd0);
      // Promise room for the two records that a unit may issue after seeing ready
      ready <= (count_next <= 3'd1);
    end
  end

  // Store the record, each entry behind its own clock gate in place of a load multiplexer
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    lvc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_record;
    end

    assign entry[slot] = stored;
  end

  assign head_record = entry[read_pointer];

  // Check that only a queue with a record is popped
  assert property (@(posedge clk) disable iff (rst) !(pop && !head_valid));

endmodule
