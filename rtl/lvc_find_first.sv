// Find-first over 128 bits
module lvc_find_first (
  input  logic [127:0] vector,
  output logic         found,
  output logic         several,
  output logic [6:0]   index,
  output logic [127:0] onehot
);

  // Find set groups of eight
  logic [15:0] group_any;
  logic [15:0] group_first;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |vector[8 * group +: 8];
    end
    for (int group = 0; group < 16; group++) begin
      group_first[group] = group_any[group] & ~|(group_any & ((16'd1 << group) - 16'd1));
    end
  end

  // Find the first bit of every group
  logic [7:0] bit_first [16];
  logic [2:0] bit_index [16];

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      bit_index[group] = '0;
      for (int bit_position = 0; bit_position < 8; bit_position++) begin
        bit_first[group][bit_position] = vector[8 * group + bit_position]
            & ~|(vector[8 * group +: 8] & ((8'd1 << bit_position) - 8'd1));
        if (bit_first[group][bit_position]) begin
          bit_index[group] = bit_index[group] | bit_position[2:0];
        end
      end
    end
  end

  // Combine and encode
  always_comb begin
    index = '0;
    for (int group = 0; group < 16; group++) begin
      onehot[8 * group +: 8] = {8{group_first[group]}} & bit_first[group];
      if (group_first[group]) begin
        index = index | {group[3:0], bit_index[group]};
      end
    end
  end

  // Report a second set bit
  logic [15:0] group_several;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_several[group] = |(vector[8 * group +: 8] & ~bit_first[group]);
    end
  end

  assign found = |group_any;
  assign several = (|(group_any & ~group_first)) | (|group_several);

endmodule
