// SRAM BIST collar

module lvc_sram_collar (
  input  logic        clk,
  input  logic        rst,

  // Functional port
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  // March operation
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_checker,
  input  logic        bist_clear,
  input  logic        bist_finish,

  // Result
  output logic        result_done,
  output logic        result_fail,
  output logic [6:0]  result_address
);

  logic        operation_write;
  logic        operation_read;
  logic [6:0]  operation_address;
  logic        operation_even;
  logic        operation_odd;
  logic        operation_clear;
  logic        operation_finish;

  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;

  logic        check_valid;
  logic [6:0]  check_address;
  logic        check_even;
  logic        check_odd;
  logic [63:0] expected;

  logic [7:0]  mismatch_part;
  logic [6:0]  mismatch_address;
  logic        finish_delayed;

  // Register the operation next to the macro. It reaches the macro a cycle after it reaches
  // the collar, so the select must stay high for one cycle after the last operation.
  always_ff @(posedge clk) begin
    if (rst) begin
      operation_write <= 1'b0;
      operation_read <= 1'b0;
      operation_clear <= 1'b0;
      operation_finish <= 1'b0;
    end else begin
      operation_write <= bist_write;
      operation_read <= bist_read;
      operation_clear <= bist_clear;
      operation_finish <= bist_finish;
    end
  end

  // Keep the even and odd bits of the background, since every word holds only these two values
  always_ff @(posedge clk) begin
    operation_address <= bist_address;
    operation_even <= bist_value ^ (bist_checker & bist_address[0]);
    operation_odd <= bist_value ^ (bist_checker & ~bist_address[0]);
  end

  // Select the macro inputs
  logic bist_select_n;

  assign bist_select_n = ~bist_select;

  lvc_test_select #(.WIDTH(80)) u_select (
    .select     (bist_select),
    .select_n   (bist_select_n),
    .test       ({operation_write, operation_address, {32{operation_odd, operation_even}},
                  operation_read, operation_address}),
    .functional ({write_enable, write_address, write_data, read_enable, read_address}),
    .selected   ({macro_write_enable, macro_write_address, macro_write_data, macro_read_enable,
                  macro_read_address})
  );

  lvc_sram u_sram (
    .clk           (clk),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (read_data)
  );

  // Register the expected word of a read
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= operation_read & bist_select;
    end
  end

  always_ff @(posedge clk) begin
    check_address <= operation_address;
    check_even <= operation_even;
    check_odd <= operation_odd;
  end

  assign expected = {32{check_odd, check_even}};

  // Compare the read data in eight groups, so that the macro's clock-to-output and the 64-bit
  // reduction fall into separate stages
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_part <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        mismatch_part[group] <= check_valid & (|(read_data[8*group +: 8] ^ expected[8*group +: 8]));
      end
    end
  end

  always_ff @(posedge clk) begin
    mismatch_address <= check_address;
  end

  // Delay the finish to the cycle of the last compare
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_delayed <= 1'b0;
    end else begin
      finish_delayed <= operation_finish;
    end
  end

  // Keep the first failing address
  always_ff @(posedge clk) begin
    if (rst || operation_clear) begin
      result_done <= 1'b0;
      result_fail <= 1'b0;
      result_address <= '0;
    end else begin
      if (finish_delayed) begin
        result_done <= 1'b1;
      end
      if (!result_fail && (|mismatch_part)) begin
        result_fail <= 1'b1;
        result_address <= mismatch_address;
      end
    end
  end

endmodule
