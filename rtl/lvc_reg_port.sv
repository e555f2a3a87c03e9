// Register port, reg_clk side

module lvc_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // South edge
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Request toward clk, held while request is high
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,

  // Answer from clk, response_data held while response_ack is high
  input  logic        response_ack,
  input  logic [31:0] response_data,

  // Reset state of the clk domain (active low)
  input  logic        clk_domain_rst_n
);

  localparam logic [15:0] RSTAT = 16'h0008;

  logic ack_sync;
  logic clk_rst_n_sync;
  logic clk_in_reset;
  logic clk_reset_seen;
  logic start;
  logic local_access;

  // Synchronize the acknowledge and the clk reset state
  lvc_sync u_ack_sync (
    .clk (reg_clk),
    .d   (response_ack),
    .q   (ack_sync)
  );

  lvc_sync u_clk_reset_sync (
    .clk (reg_clk),
    .d   (clk_domain_rst_n),
    .q   (clk_rst_n_sync)
  );

  assign clk_in_reset = !clk_rst_n_sync;

  // Accept a request once the previous one has been answered on both sides
  assign start = reg_req && !request && !reg_ack && !ack_sync;
  assign local_access = reg_addr == RSTAT;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start && local_access) begin
        reg_ack <= 1'b1;
        reg_rdata <= reg_write ? 32'h0 : {30'h0, clk_in_reset, clk_reset_seen};
      end else if (start) begin
        request <= 1'b1;
      end else if (request && ack_sync) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= request_write ? 32'h0 : response_data;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Capture the access for the clk side
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Keep RSTAT.clk_reset_seen; a reset in the cycle of a clear keeps it set
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      clk_reset_seen <= 1'b1;
    end else begin
      clk_reset_seen <= clk_in_reset
                     || (clk_reset_seen && !(start && local_access && reg_write && reg_wdata[0]));
    end
  end

endmodule
