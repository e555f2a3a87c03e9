// Register port, clk side

module lvc_reg_bridge (
  input  logic             clk,
  input  logic             handshake_rst,
  input  logic             rst,

  // Request from reg_clk, held while request is high
  input  logic             request,
  input  logic             request_write,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,

  // Answer toward reg_clk
  output logic             response_ack,
  output logic [31:0]      response_data,

  // Top registers
  output logic             local_strobe,
  output logic             access_write,
  output logic [15:0]      access_addr,
  output logic [31:0]      access_wdata,
  input  logic [31:0]      read_data,

  // Slice register buses
  output logic [7:0]       cfg_valid,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_rvalid,
  input  logic [7:0][31:0] cfg_rdata,

  // BIST result reads
  input  logic             bist_claim,
  input  logic             bist_cfg_valid,
  input  logic [7:0]       bist_cfg_addr,
  output logic             slice_busy,
  output logic             answer_valid,
  output logic [7:0]       result_done,
  output logic [7:0]       result_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    LOCAL,
    WAIT,
    ACK,
    RELEASE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        slice_access;
  logic        issue;
  logic [1:0]  rst_history;
  logic [7:0]  slice_select;
  logic [31:0] answer_merge;
  logic [31:0] answer_data;
  logic        outstanding;

  lvc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Decode the slice windows; a read of the broadcast window stays local and returns 0
  assign slice_access = access_addr[15:11] == 5'b00010 || (access_addr[15:8] == 8'h18 && access_write);
  assign slice_select = access_addr[11] ? 8'hFF : 8'h01 << access_addr[10:8];
  assign issue = state == DECODE && !rst && rst_history == 2'b00 && slice_access && !bist_claim
      && !outstanding;
  assign local_strobe = state == DECODE && !rst && !slice_access;
  assign slice_busy = state == WAIT || outstanding;

  // Keep the slice buses busy from an issued access until its answer returns. A reg_rst_n
  // returns the sequence to IDLE but does not stop the answer, which must not be taken by
  // the BIST controller or by the next access. A clk reset resets the slices, and their
  // answer is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
    end else if (issue) begin
      outstanding <= 1'b1;
    end else if (answer_valid) begin
      outstanding <= 1'b0;
    end
  end

  // Hold slice accesses for two cycles after the reset. The slices leave reset two edges
  // after rst falls (slice_rst_n in the top and their own input register), and an access
  // issued earlier is lost, so its answer would never come.
  always_ff @(posedge clk) begin
    rst_history <= {rst_history[0], rst};
  end

  // Sequence the access; a clk reset holds it until the reset ends. A write is performed
  // again after a clk reset that comes while its request is still high, or in the cycle
  // after the request is seen to fall, so that a write whose reg_ack rose just before
  // rst_n fell also survives the reset. The acknowledge stays high meanwhile, which keeps
  // the next request out. A read is not repeated, because its data must stay stable while
  // the acknowledge is high.
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      state <= IDLE;
      response_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (local_strobe) begin
            state <= SELECT;
          end else if (issue) begin
            state <= WAIT;
          end
        end
        SELECT: begin
          state <= LOCAL;
        end
        LOCAL: begin
          state <= ACK;
          response_ack <= 1'b1;
        end
        WAIT: begin
          if (rst) begin
            state <= DECODE;
          end else if (answer_valid) begin
            state <= ACK;
            response_ack <= 1'b1;
          end
        end
        ACK: begin
          if (rst && access_write) begin
            state <= DECODE;
          end else if (!request_sync) begin
            state <= RELEASE;
          end
        end
        default: begin
          if (rst && access_write) begin
            state <= DECODE;
          end else begin
            state <= IDLE;
            response_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the held request once its synchronized level is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Hold the read data while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == LOCAL && !response_ack) begin
      response_data <= read_data;
    end else if (state == WAIT && answer_valid && !response_ack) begin
      response_data <= answer_data;
    end
  end

  // Drive the slice buses, from the BIST controller while it holds them
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= '0;
    end else if (bist_claim) begin
      cfg_valid <= {8{bist_cfg_valid}};
    end else begin
      cfg_valid <= issue ? slice_select : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_claim) begin
      cfg_write <= 1'b0;
      cfg_addr <= bist_cfg_addr;
    end else if (issue) begin
      cfg_write <= access_write;
      cfg_addr <= access_addr[7:0];
      cfg_wdata <= access_wdata;
    end
  end

  // Register the answers of the slices
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= cfg_rvalid != 8'h00;
    end
  end

  always_comb begin
    answer_merge = '0;
    for (int slice = 0; slice < 8; slice++) begin
      answer_merge = answer_merge | ({32{cfg_rvalid[slice]}} & cfg_rdata[slice]);
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= answer_merge;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_result
    logic [1:0] answer;

    assign answer = cfg_rdata[slice][1:0];

    always_ff @(posedge clk) begin
      result_done[slice] <= cfg_rvalid[slice] && answer[0];
      result_fail[slice] <= cfg_rvalid[slice] && answer[1];
    end
  end

endmodule
