// Memory BIST controller

module lvc_bist_controller (
  input  logic       clk,
  input  logic       rst,

  // Accepted COMMAND.bist_start
  input  logic       start,

  // March operation to every collar
  output logic       bist_select,
  output logic       bist_write,
  output logic       bist_read,
  output logic [6:0] bist_addr,
  output logic       bist_value,
  output logic       bist_checker,
  output logic       bist_clear,
  output logic       bist_finish,

  // Result reads over the slice register buses
  output logic       cfg_claim,
  output logic       cfg_valid,
  output logic [7:0] cfg_addr,
  input  logic       slice_busy,
  input  logic       answer_valid,
  input  logic [7:0] result_done,
  input  logic [7:0] result_fail,

  // Status
  output logic       bist_active,
  output logic       bist_done,
  output logic       bist_pass
);

  // Let the slices take the select before the first operation and finish the last compare
  localparam logic [3:0] SETTLE_CYCLES = 4'd4;
  localparam logic [3:0] FLUSH_CYCLES = 4'd8;

  // BIST_RESULT of macro 0 in every slice
  localparam logic [7:0] RESULT_BASE = 8'h30;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    FLUSH,
    FINISH,
    CLAIM,
    READ,
    ANSWER
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic       background;
  logic [2:0] element;
  logic [6:0] address;
  logic       phase;
  logic [2:0] macro;
  logic       all_pass;

  logic       operation_read;
  logic       operation_value;
  logic       last_phase;
  logic       last_address;
  logic       last_element;

  // Decode March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign operation_read = element != 3'd0 && (!phase || element == 3'd5);
  assign operation_value = ((element == 3'd1 || element == 3'd3) && phase)
                        || ((element == 3'd2 || element == 3'd4) && !phase);
  assign last_phase = element == 3'd0 || element == 3'd5 || phase;
  assign last_address = address == 7'd127;
  assign last_element = element == 3'd5;

  // Sequence the run
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      macro <= '0;
      all_pass <= 1'b0;
      bist_select <= 1'b0;
      bist_clear <= 1'b0;
      bist_finish <= 1'b0;
      cfg_claim <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_finish <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            wait_count <= SETTLE_CYCLES;
            background <= 1'b0;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
            macro <= '0;
            all_pass <= 1'b1;
            bist_select <= 1'b1;
            bist_clear <= 1'b1;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!last_phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            address <= address + 7'd1;
            if (last_address && !last_element) begin
              element <= element + 3'd1;
            end else if (last_address && !background) begin
              element <= '0;
              background <= 1'b1;
            end else if (last_address) begin
              state <= FLUSH;
              wait_count <= FLUSH_CYCLES;
            end
          end
        end
        FLUSH: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= FINISH;
            wait_count <= FLUSH_CYCLES;
            bist_finish <= 1'b1;
          end
        end
        FINISH: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= CLAIM;
            cfg_claim <= 1'b1;
          end
        end
        CLAIM: begin
          if (!slice_busy) begin
            state <= READ;
          end
        end
        READ: begin
          state <= ANSWER;
        end
        default: begin
          if (answer_valid) begin
            all_pass <= all_pass && result_done == 8'hFF && result_fail == 8'h00;
            macro <= macro + 3'd1;
            if (macro == 3'd7) begin
              state <= IDLE;
              cfg_claim <= 1'b0;
              bist_select <= 1'b0;
              bist_done <= 1'b1;
              bist_pass <= all_pass && result_done == 8'hFF && result_fail == 8'h00;
            end else begin
              state <= READ;
            end
          end
        end
      endcase
    end
  end

  // Drive one operation a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      bist_write <= state == MARCH && !operation_read;
      bist_read <= state == MARCH && operation_read;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MARCH) begin
      bist_addr <= (element == 3'd3 || element == 3'd4) ? ~address : address;
      bist_value <= operation_value;
      bist_checker <= background;
    end
  end

  // Report the run while the collars are selected
  assign bist_active = bist_select;

  // Read BIST_RESULT of one macro in all slices at once
  assign cfg_valid = state == READ;
  assign cfg_addr = RESULT_BASE + 8'(macro);

endmodule
