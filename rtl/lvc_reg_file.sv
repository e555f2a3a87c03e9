// Top register file

module lvc_reg_file (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Access from the bridge
  input  logic              local_strobe,
  input  logic              access_write,
  input  logic [15:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic [31:0]       read_data,

  // Configuration
  output logic              stop_enable,
  output logic [31:0]       stop_mask,
  output logic [31:0][15:0] pred_mask,
  output logic [31:0][15:0] pred_value,

  // Commands, one cycle each
  output logic              clear_stop,
  output logic              ctl_drain,
  output logic              ctl_clear,
  output logic              bist_start,
  output logic              snapshot,

  // Statistic counters
  output logic              counter_read,
  output logic              counter_write,
  output logic [4:0]        counter_address,
  input  logic [31:0]       counter_data,

  // Status
  output logic              drain_active,
  input  logic [7:0]        ctl_done,
  input  logic              merge_empty,
  input  logic              stop_req,
  input  logic              bist_active,
  input  logic              bist_done,
  input  logic              bist_pass
);

  localparam logic [31:0] ID_VALUE = 32'h4C564301;

  logic [31:0] local_rdata;
  logic [31:0] group_rdata;
  logic [31:0] top_rdata;
  logic [3:0][31:0] pred_rdata;
  logic [31:0] counter_rdata;
  logic        read_range;
  logic [1:0]  read_bank;
  logic [1:0]  read_quarter;
  logic        read_strobe;
  logic [31:0] pred_load;
  logic [31:0] pred_data;
  logic        slices_done;
  logic        top_range;
  logic [6:0]  offset;
  logic        write;
  logic        command;
  logic        clear_run;
  logic        bist_request;
  logic        bist_accept;
  logic        drain_accept;
  logic        drain_done;
  logic        bist_refused;
  logic [6:0]  status;

  // Decode the top registers at 0x0000 to 0x007F
  assign top_range = access_addr[15:7] == 9'h000;
  assign offset = access_addr[6:0];
  assign write = local_strobe && access_write && top_range;
  assign command = write && offset == 7'h02;

  // Write the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_enable <= 1'b0;
      stop_mask <= '1;
    end else if (write) begin
      if (offset == 7'h01) begin
        stop_enable <= access_wdata[0];
      end
      if (offset == 7'h04) begin
        stop_mask <= access_wdata;
      end
    end
  end

  // Register the decoded predicate write, because the predicate registers sit along the west edge
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_load <= '0;
    end else begin
      pred_load <= (write && offset[6:5] == 2'b01) ? 32'h1 << offset[4:0] : 32'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      pred_data <= access_wdata;
    end
  end

  // Clock each predicate register only when it is loaded or reset
  for (genvar index = 0; index < 32; index++) begin : g_pred
    logic        pred_clk;
    logic [15:0] mask;
    logic [15:0] value;

    lvc_clock_gate u_pred_gate (
      .clk       (clk),
      .enable    (pred_load[index] || rst),
      .scan_en   (scan_en),
      .gated_clk (pred_clk)
    );

    always_ff @(posedge pred_clk) begin
      if (rst) begin
        mask <= '0;
        value <= '0;
      end else begin
        mask <= pred_data[15:0];
        value <= pred_data[31:16];
      end
    end

    assign pred_mask[index] = mask;
    assign pred_value[index] = value;
  end

  // Resolve the commands of one write: clear_run and an accepted BIST start end a drain
  assign clear_run = command && access_wdata[2];
  assign bist_request = command && access_wdata[3];
  assign bist_accept = bist_request && !bist_active && !(drain_active && !drain_done);
  assign drain_accept = command && access_wdata[1] && !drain_active && !bist_active && !clear_run && !bist_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_stop <= 1'b0;
      ctl_drain <= 1'b0;
      ctl_clear <= 1'b0;
      bist_start <= 1'b0;
      snapshot <= 1'b0;
    end else begin
      clear_stop <= command && access_wdata[0];
      ctl_drain <= drain_accept;
      ctl_clear <= clear_run;
      bist_start <= bist_accept;
      snapshot <= command && access_wdata[4];
    end
  end

  // Track the drain and the refused BIST starts
  always_ff @(posedge clk) begin
    if (rst) begin
      slices_done <= 1'b0;
    end else begin
      slices_done <= ctl_done == 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_done <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      if (clear_run || bist_accept) begin
        drain_active <= 1'b0;
        drain_done <= 1'b0;
      end else if (drain_accept) begin
        drain_active <= 1'b1;
      end else if (drain_active && slices_done && merge_empty) begin
        drain_done <= 1'b1;
      end
      if (bist_accept) begin
        bist_refused <= 1'b0;
      end else if (bist_request) begin
        bist_refused <= 1'b1;
      end
    end
  end

  // Read and preset the counters through their own port
  assign counter_read = local_strobe && !access_write && top_range && offset[6:5] == 2'b10;
  assign counter_write = write && offset[6:5] == 2'b10;
  assign counter_address = offset[4:0];

  // Select the read data in two registered stages, because the predicate registers are
  // spread along the probe edge. The bridge waits one cycle more for a local read.
  assign status = {bist_refused, bist_pass, bist_done, bist_active, drain_done, drain_active, stop_req};

  always_comb begin
    group_rdata = '0;
    case (offset[4:0])
      5'h00: group_rdata = ID_VALUE;
      5'h01: group_rdata = {31'h0, stop_enable};
      5'h03: group_rdata = {25'h0, status};
      5'h04: group_rdata = stop_mask;
      default: group_rdata = '0;
    endcase
  end

  // Take each group of eight predicates, the counter and the top group
  always_ff @(posedge clk) begin
    if (local_strobe) begin
      read_range <= top_range;
      read_bank <= offset[6:5];
      read_quarter <= offset[4:3];
      top_rdata <= group_rdata;
      counter_rdata <= counter_data;
      for (int quarter = 0; quarter < 4; quarter++) begin
        pred_rdata[quarter] <= {pred_value[{2'(quarter), offset[2:0]}], pred_mask[{2'(quarter), offset[2:0]}]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_strobe <= 1'b0;
    end else begin
      read_strobe <= local_strobe;
    end
  end

  // Pick one of them for the bridge
  always_comb begin
    local_rdata = '0;
    if (read_range) begin
      case (read_bank)
        2'b00: local_rdata = top_rdata;
        2'b01: local_rdata = pred_rdata[read_quarter];
        2'b10: local_rdata = counter_rdata;
        default: local_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      read_data <= local_rdata;
    end
  end

endmodule
