// Carry-shower ones counter

module lvc_carry_shower #(
  parameter int N = 32,
  localparam int WIDTH = $clog2(N + 1)
) (
  input  logic             clk,
  input  logic [N-1:0]     bits,
  output logic [WIDTH-1:0] count
);

  // Node numbering: inputs, the constant zero, then sum and carry of each adder
  localparam int ZERO = N;
  localparam int COLUMNS = WIDTH + 2;
  localparam int SLOTS = N + 2;
  localparam int INDEX_BITS = 12;

  // Plan queries
  localparam int ADDER_COUNT = 0;
  localparam int LEVEL_COUNT = 1;
  localparam int ADDER_LEVEL = 2;
  localparam int ADDER_INPUT_A = 3;
  localparam int ADDER_INPUT_B = 4;
  localparam int ADDER_INPUT_C = 5;
  localparam int COLUMN_RESULT = 6;
  localparam int NODE_STAGED = 7;

  // Build the counter level by level as in "Counting Responders in an Associative Memory"
  // (Foster and Stockton), section "Method of Carry Showers", and answer one query about
  // it. Each level puts a full adder on every three signals of a column, keeps the sums in
  // the column and moves the carries one column left. Two signals wait for a third unless
  // every column to the right has settled, and then share an adder with an input tied to
  // zero. A node made up to level split and read after it is staged.
  function automatic int plan(input int query, input int item, input int split);
    logic [COLUMNS*SLOTS*INDEX_BITS-1:0] signals;
    logic [COLUMNS*SLOTS*INDEX_BITS-1:0] next_signals;
    int size [COLUMNS];
    int next_size [COLUMNS];
    bit settled [COLUMNS];
    bit done;
    bit right_settled;
    int adders;
    int levels;
    int item_level;
    int groups;
    int first_left;
    int source [3];
    int answer;

    // Place the inputs in column 0
    signals = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      size[column] = 0;
    end
    for (int index = 0; index < N; index++) begin
      signals[index*INDEX_BITS +: INDEX_BITS] = INDEX_BITS'(index);
    end
    size[0] = N;
    adders = 0;
    levels = 0;
    item_level = 0;
    answer = 0;
    done = 1'b0;

    while (!done) begin
      // Find the settled columns
      right_settled = 1'b1;
      for (int column = 0; column < COLUMNS; column++) begin
        settled[column] = right_settled && size[column] <= 1;
        right_settled = settled[column];
      end
      done = settled[COLUMNS-1];

      if (!done) begin
        levels = levels + 1;
        next_signals = '0;
        for (int column = 0; column < COLUMNS; column++) begin
          next_size[column] = 0;
        end

        // Combine each column
        for (int column = 0; column < COLUMNS; column++) begin
          groups = size[column] / 3;
          first_left = 3 * groups;
          if (size[column] == 2 && (column == 0 || settled[column-1])) begin
            groups = 1;
            first_left = 2;
          end
          for (int group = 0; group < groups; group++) begin
            for (int port = 0; port < 3; port++) begin
              source[port] = ZERO;
              if (port < 2 || first_left > 2) begin
                source[port] = int'(signals[((column*SLOTS)+3*group+port)*INDEX_BITS +: INDEX_BITS]);
              end
              if (query == ADDER_INPUT_A + port && item == adders) begin
                answer = source[port];
              end
              if (query == NODE_STAGED && source[port] == item && item != ZERO && levels > split
                  && item_level <= split) begin
                answer = 1;
              end
            end
            if (query == ADDER_LEVEL && item == adders) begin
              answer = levels;
            end
            if (item == N + 1 + 2*adders || item == N + 2 + 2*adders) begin
              item_level = levels;
            end
            next_signals[((column*SLOTS)+next_size[column])*INDEX_BITS +: INDEX_BITS] =
              INDEX_BITS'(N + 1 + 2*adders);
            next_size[column] = next_size[column] + 1;
            if (column + 1 < COLUMNS) begin
              next_signals[(((column+1)*SLOTS)+next_size[column+1])*INDEX_BITS +: INDEX_BITS] =
                INDEX_BITS'(N + 2 + 2*adders);
              next_size[column+1] = next_size[column+1] + 1;
            end
            adders = adders + 1;
          end

          // Pass the leftovers down
          for (int left = first_left; left < size[column]; left++) begin
            next_signals[((column*SLOTS)+next_size[column])*INDEX_BITS +: INDEX_BITS] =
              signals[((column*SLOTS)+left)*INDEX_BITS +: INDEX_BITS];
            next_size[column] = next_size[column] + 1;
          end
        end

        signals = next_signals;
        for (int column = 0; column < COLUMNS; column++) begin
          size[column] = next_size[column];
        end
      end
    end

    // Answer the query
    if (query == ADDER_COUNT) begin
      answer = adders;
    end
    if (query == LEVEL_COUNT) begin
      answer = levels;
    end
    for (int column = 0; column < WIDTH; column++) begin
      if (size[column] == 1) begin
        if (query == COLUMN_RESULT && item == column) begin
          answer = int'(signals[(column*SLOTS)*INDEX_BITS +: INDEX_BITS]);
        end
        if (query == NODE_STAGED && item == int'(signals[(column*SLOTS)*INDEX_BITS +: INDEX_BITS])
            && item_level <= split) begin
          answer = 1;
        end
      end
    end
    if (query == COLUMN_RESULT) begin
      if (size[item] != 1) begin
        answer = ZERO;
      end
    end
    return answer;
  endfunction

  // Register the live nodes after the middle level, so that each half fits a cycle
  localparam int ADDERS = plan(ADDER_COUNT, 0, 0);
  localparam int LEVELS = plan(LEVEL_COUNT, 0, 0);
  localparam int SPLIT = LEVELS / 2;
  localparam int NODES = N + 1 + 2 * ADDERS;

  // Split the nodes for Verilator, which otherwise sees one signal that feeds itself
  logic node [NODES] /* verilator split_var */;
  logic staged [NODES] /* verilator split_var */;

  // Connect the inputs and the constant
  for (genvar index = 0; index < N; index++) begin : g_input
    assign node[index] = bits[index];
  end
  assign node[ZERO] = 1'b0;

  // Place the adders
  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    localparam int LEVEL = plan(ADDER_LEVEL, adder, SPLIT);
    localparam int SOURCE_A = plan(ADDER_INPUT_A, adder, SPLIT);
    localparam int SOURCE_B = plan(ADDER_INPUT_B, adder, SPLIT);
    localparam int SOURCE_C = plan(ADDER_INPUT_C, adder, SPLIT);
    localparam bit STAGED_A = LEVEL > SPLIT && plan(NODE_STAGED, SOURCE_A, SPLIT) == 1;
    localparam bit STAGED_B = LEVEL > SPLIT && plan(NODE_STAGED, SOURCE_B, SPLIT) == 1;
    localparam bit STAGED_C = LEVEL > SPLIT && plan(NODE_STAGED, SOURCE_C, SPLIT) == 1;

    lvc_full_adder u_adder (
      .a     (STAGED_A ? staged[SOURCE_A] : node[SOURCE_A]),
      .b     (STAGED_B ? staged[SOURCE_B] : node[SOURCE_B]),
      .c     (STAGED_C ? staged[SOURCE_C] : node[SOURCE_C]),
      .sum   (node[N + 1 + 2 * adder]),
      .carry (node[N + 2 + 2 * adder])
    );
  end

  // Stage the nodes that cross the split
  for (genvar index = 0; index < NODES; index++) begin : g_stage
    if (plan(NODE_STAGED, index, SPLIT) == 1) begin : g_flop
      always_ff @(posedge clk) begin
        staged[index] <= node[index];
      end
    end
  end

  // Take one result per column
  for (genvar column = 0; column < WIDTH; column++) begin : g_result
    localparam int SOURCE = plan(COLUMN_RESULT, column, SPLIT);
    localparam bit STAGED = plan(NODE_STAGED, SOURCE, SPLIT) == 1;

    assign count[column] = STAGED ? staged[SOURCE] : node[SOURCE];
  end

endmodule
