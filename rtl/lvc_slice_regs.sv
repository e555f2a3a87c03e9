// Slice registers

module lvc_slice_regs (
  input  logic             clk,
  input  logic             rst,

  // Access, as registered at the west edge
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_wdata,

  // Answer at the west edge
  output logic             cfg_rvalid,
  output logic [31:0]      cfg_rdata,

  // Unit configuration
  output logic [3:0]       unit_enable,
  output logic [3:0]       unit_kind,
  output logic [3:0][4:0]  unit_trigger_sel,
  output logic [3:0][4:0]  unit_discharge_sel,
  output logic [3:0][4:0]  unit_hold_sel,
  output logic [3:0][4:0]  unit_fairness_sel,
  output logic [3:0][5:0]  unit_alloc_offset,
  output logic [3:0][5:0]  unit_discharge_offset,
  output logic [3:0][23:0] unit_bound,

  // Unit status
  input  logic [3:0][23:0] unit_fairness_count,
  input  logic [3:0]       unit_any_pending,
  input  logic [3:0][2:0]  unit_long_lived_count,

  // Slice status
  input  logic [31:0]      drop_until,
  input  logic [31:0]      drop_overdue,
  input  logic [31:0]      drop_duplicate,
  input  logic [31:0]      drop_overflow,
  input  logic             drained,
  input  logic             draining,
  input  logic             bist_select,

  // Beat counter
  input  logic             beat_advance,
  output logic [32:0]      beat_number,

  // BIST results per macro
  input  logic [7:0]       result_done,
  input  logic [7:0]       result_fail,
  input  logic [7:0][6:0]  result_address
);

  localparam logic [7:0] ADDRESS_DROP_UNTIL = 8'h20;
  localparam logic [7:0] ADDRESS_DROP_OVERDUE = 8'h21;
  localparam logic [7:0] ADDRESS_DROP_DUPLICATE = 8'h22;
  localparam logic [7:0] ADDRESS_DROP_OVERFLOW = 8'h23;
  localparam logic [7:0] ADDRESS_SLICE_STATUS = 8'h28;
  localparam logic [7:0] ADDRESS_BEAT_LO = 8'h2A;
  localparam logic [7:0] ADDRESS_BEAT_HI = 8'h2B;

  logic        write_strobe;
  logic [3:0]  write_control;
  logic [3:0]  write_tags;
  logic [3:0]  write_bound;
  logic        write_beat_low;
  logic        write_beat_high;
  logic [31:0] write_data;

  logic        request_valid;
  logic        request_read;
  logic [7:0]  request_address;

  logic        answer_valid;
  logic [31:0] answer_data;
  logic [31:0] read_value;

  logic [7:0]  beat_low;
  logic [11:0] beat_middle;
  logic [12:0] beat_top;
  logic [11:0] beat_middle_source;
  logic [12:0] beat_top_source;
  logic [11:0] beat_middle_incremented;
  logic [12:0] beat_top_incremented;
  logic        beat_middle_full;
  logic        beat_low_carry;

  assign write_strobe = access_valid & access_write;

  // Decode the write one cycle ahead of the update
  always_ff @(posedge clk) begin
    if (rst) begin
      write_control <= '0;
      write_tags <= '0;
      write_bound <= '0;
      write_beat_low <= 1'b0;
      write_beat_high <= 1'b0;
    end else begin
      for (int unit = 0; unit < 4; unit++) begin
        write_control[unit] <= write_strobe && access_address == 8'(8 * unit);
        write_tags[unit] <= write_strobe && access_address == 8'(8 * unit + 1);
        write_bound[unit] <= write_strobe && access_address == 8'(8 * unit + 2);
      end
      write_beat_low <= write_strobe && access_address == ADDRESS_BEAT_LO;
      write_beat_high <= write_strobe && access_address == ADDRESS_BEAT_HI;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= access_wdata;
  end

  // Write the unit configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_enable <= '0;
      unit_kind <= '0;
      unit_trigger_sel <= '0;
      unit_discharge_sel <= '0;
      unit_hold_sel <= '0;
      unit_fairness_sel <= '0;
      unit_alloc_offset <= '0;
      unit_discharge_offset <= '0;
      unit_bound <= {4{24'hFFFFFF}};
    end else begin
      for (int unit = 0; unit < 4; unit++) begin
        if (write_control[unit]) begin
          unit_enable[unit] <= write_data[0];
          unit_kind[unit] <= write_data[1];
          unit_trigger_sel[unit] <= write_data[8:4];
          unit_discharge_sel[unit] <= write_data[13:9];
          unit_hold_sel[unit] <= write_data[18:14];
          unit_fairness_sel[unit] <= write_data[23:19];
        end
        if (write_tags[unit]) begin
          unit_alloc_offset[unit] <= write_data[5:0];
          unit_discharge_offset[unit] <= write_data[13:8];
        end
        if (write_bound[unit]) begin
          unit_bound[unit] <= write_data[23:0];
        end
      end
    end
  end

  // Count checked beats. A write of BEAT_LO loads bits 31:0 and wins over a beat in the same
  // cycle; a write of BEAT_HI loads bit 32 alone, and the beat of its cycle is still counted in
  // bits 31:0.
  always_comb begin
    beat_middle_source = beat_middle;
    beat_top_source = beat_top;
    if (write_beat_low) begin
      beat_middle_source = write_data[19:8];
      beat_top_source[11:0] = write_data[31:20];
    end else if (write_beat_high) begin
      beat_top_source[12] = write_data[0];
    end
  end

  assign beat_low_carry = beat_advance & (beat_low == 8'hFF);

  // Precompute the increments of bits 19:8 and 32:20 and the carry out of bits 19:8. After a
  // carry they are one cycle stale, and the next carry is 256 beats away; after a write they
  // are computed from the written value.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_middle_incremented <= 12'd1;
      beat_top_incremented <= 13'd1;
      beat_middle_full <= 1'b0;
    end else begin
      beat_middle_incremented <= beat_middle_source + 12'd1;
      beat_top_incremented <= beat_top_source + 13'd1;
      beat_middle_full <= &beat_middle_source;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_low <= '0;
      beat_middle <= '0;
      beat_top <= '0;
    end else if (write_beat_low) begin
      beat_low <= write_data[7:0];
      beat_middle <= beat_middle_source;
      beat_top <= beat_top_source;
    end else begin
      if (beat_advance) begin
        beat_low <= beat_low + 8'd1;
      end
      if (beat_low_carry) begin
        beat_middle <= beat_middle_incremented;
      end
      if (beat_low_carry && beat_middle_full) begin
        beat_top[11:0] <= beat_top_incremented[11:0];
      end
      if (write_beat_high) begin
        beat_top[12] <= write_data[0];
      end else if (beat_low_carry && beat_middle_full) begin
        beat_top[12] <= beat_top_incremented[12];
      end
    end
  end

  assign beat_number = {beat_top, beat_middle, beat_low};

  // Check that the precomputed values are current when a carry uses them
  assert property (@(posedge clk) disable iff (rst)
    !(beat_low_carry && !write_beat_low)
    || (beat_middle_incremented == beat_middle + 12'd1
        && (write_beat_high ? beat_top_incremented[11:0] == beat_top[11:0] + 12'd1
                            : beat_top_incremented == beat_top + 13'd1)
        && beat_middle_full == (&beat_middle)));

  // Hold the request for the read
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_valid <= access_valid;
      request_read <= access_valid & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= access_address;
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (request_address[7:5] == 3'b000) begin
      case (request_address[2:0])
        3'd0: read_value = {8'b0,
                            unit_fairness_sel[request_address[4:3]],
                            unit_hold_sel[request_address[4:3]],
                            unit_discharge_sel[request_address[4:3]],
                            unit_trigger_sel[request_address[4:3]],
                            2'b0,
                            unit_kind[request_address[4:3]],
                            unit_enable[request_address[4:3]]};
        3'd1: read_value = {18'b0,
                            unit_discharge_offset[request_address[4:3]],
                            2'b0,
                            unit_alloc_offset[request_address[4:3]]};
        3'd2: read_value = {8'b0, unit_bound[request_address[4:3]]};
        3'd3: read_value = {8'b0, unit_fairness_count[request_address[4:3]]};
        3'd4: read_value = {28'b0,
                            unit_long_lived_count[request_address[4:3]],
                            unit_any_pending[request_address[4:3]]};
        default: read_value = '0;
      endcase
    end else if (request_address[7:3] == 5'b00110) begin
      // Show fail and address only once the BIST has finished
      read_value = {17'b0,
                    result_address[request_address[2:0]] & {7{result_done[request_address[2:0]]}},
                    6'b0,
                    result_fail[request_address[2:0]] & result_done[request_address[2:0]],
                    result_done[request_address[2:0]]};
    end else begin
      case (request_address)
        ADDRESS_DROP_UNTIL: read_value = drop_until;
        ADDRESS_DROP_OVERDUE: read_value = drop_overdue;
        ADDRESS_DROP_DUPLICATE: read_value = drop_duplicate;
        ADDRESS_DROP_OVERFLOW: read_value = drop_overflow;
        ADDRESS_SLICE_STATUS: read_value = {29'b0, bist_select, draining, drained};
        ADDRESS_BEAT_LO: read_value = beat_number[31:0];
        ADDRESS_BEAT_HI: read_value = {31'b0, beat_number[32]};
        default: read_value = '0;
      endcase
    end
  end

  // Register the answer, with data 0 for a write
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= request_read ? read_value : '0;
  end

  // Drive the west edge
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= answer_data;
  end

endmodule
