// Report merge

module lvc_report_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Slice report ports
  input  logic [7:0]       rpt_valid,
  input  logic [7:0][68:0] rpt_record,
  output logic [7:0]       rpt_ready,

  // East edge
  output logic             viol_valid,
  output logic [71:0]      viol_record,

  // Nothing held or in flight, one cycle late
  output logic             empty
);

  localparam int SLOTS = 4;

  logic [7:0]       head_valid;
  logic [8*SLOTS-1:0] slot_select;
  logic [8*SLOTS-1:0][68:0] slot_record;

  logic [7:0]  turn;
  logic [7:0]  turn_request;
  logic [7:0]  grant;
  logic [2:0]  grant_slice;
  logic        output_valid;
  logic [8*SLOTS-1:0] output_select;
  logic [2:0]  output_slice;
  logic [68:0] output_record;

  // Hold four records per slice, one for each credit, in slots taken in turn. Four
  // credits cover the five-cycle credit loop closely enough that one slice can send
  // a burst of ten records into its four-record queue without a drop.
  for (genvar slice = 0; slice < 8; slice++) begin : g_buffer
    logic [SLOTS-1:0] slot_valid;
    logic [1:0]       write_slot;
    logic [1:0]       read_slot;
    logic             push;
    logic             pop;

    assign push = rpt_valid[slice];
    assign pop = grant[slice];
    assign head_valid[slice] = slot_valid[read_slot];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
      assign slot_select[SLOTS*slice + slot] = pop && read_slot == 2'(slot);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid <= '0;
        write_slot <= '0;
        read_slot <= '0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (push && write_slot == 2'(slot)) begin
            slot_valid[slot] <= 1'b1;
          end else if (pop && read_slot == 2'(slot)) begin
            slot_valid[slot] <= 1'b0;
          end
        end
        write_slot <= write_slot + 2'(push);
        read_slot <= read_slot + 2'(pop);
      end
    end

    // Clock each slot only when it takes a record
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic        slot_clk;
      logic [68:0] record;

      lvc_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (push && write_slot == 2'(slot)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        record <= rpt_record[slice];
      end

      assign slot_record[SLOTS*slice + slot] = record;
    end
  end

  // Grant the lowest waiting slice whose turn it is, else the lowest waiting slice
  assign turn_request = head_valid & turn;
  assign grant = turn_request != 8'h00 ? turn_request & -turn_request : head_valid & -head_valid;

  // Encode the granted slice
  always_comb begin
    grant_slice = '0;
    for (int slice = 0; slice < 8; slice++) begin
      grant_slice = grant_slice | ({3{grant[slice]}} & 3'(slice));
    end
  end

  // Give the turn to the slices above the granted one
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '1;
    end else if (grant != 8'h00) begin
      for (int slice = 0; slice < 8; slice++) begin
        turn[slice] <= (grant & ((8'h01 << slice) - 8'h01)) != 8'h00;
      end
    end
  end

  // Register the grant, return one credit per record passed on, and read the slot a
  // cycle later. The slot cannot be refilled before then, because the returned credit
  // takes at least three cycles to bring a new record.
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_ready <= '0;
      output_valid <= 1'b0;
      output_select <= '0;
    end else begin
      rpt_ready <= grant;
      output_valid <= grant != 8'h00;
      output_select <= slot_select;
    end
  end

  always_ff @(posedge clk) begin
    output_slice <= grant_slice;
  end

  // Select the granted record
  always_comb begin
    output_record = '0;
    for (int slot = 0; slot < 8*SLOTS; slot++) begin
      output_record = output_record | ({69{output_select[slot]}} & slot_record[slot]);
    end
  end

  // Drive the output registers; the record is zero when nothing was granted
  always_ff @(posedge clk) begin
    if (rst) begin
      viol_valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      viol_valid <= output_valid;
      empty <= head_valid == 8'h00 && rpt_valid == 8'h00 && !output_valid && !viol_valid;
    end
  end

  always_ff @(posedge clk) begin
    viol_record <= {output_record[68:66], output_slice, output_record[65:0]};
  end

endmodule
