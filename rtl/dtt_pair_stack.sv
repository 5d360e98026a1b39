module dtt_pair_stack (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        spill,
  input  logic [29:0] spill_word,
  input  logic        refill,
  input  logic [7:0]  refill_address,
  output logic        slot_valid,
  output logic [7:0]  slot,
  output logic        above_reserve,
  output logic        empty,
  output logic        admit,
  output logic [29:0] refill_word
);

  // macro access in stage p
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [29:0] ram_word;
  logic [1:0]  unused_bits;

  always_ff @(posedge clk) begin
    if (rst)
      ram_enable <= 1'b0;
    else
      ram_enable <= spill || refill;
  end

  logic access_clk;

  dtt_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (spill || refill),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    ram_write <= spill;
    ram_address <= spill ? slot : refill_address;
    ram_word <= spill_word;
  end

  dtt_stack_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({2'b00, ram_word}),
    .read_data  ({unused_bits, refill_word})
  );

  // free bitmap and two prefetched slots
  // the search runs on one-hot words and waits for no decision of the cycle, to keep its loop
  // short, and the slots are encoded only where they are used
  logic [255:0] free_map;
  logic [8:0]   free_count;
  logic         release_entry;
  logic [1:0]   slot_count;
  logic [15:0]  slot_group;
  logic [15:0]  slot_bit;
  logic         take_slot;
  logic [15:0]  group_any;
  logic [15:0]  group_first;
  logic [15:0]  bit_first [16];
  logic [15:0]  found_bit;

  assign release_entry = ram_enable && !ram_write;
  assign take_slot = slot_count != 2 && |group_any;
  assign slot_valid = slot_count != 0;

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [15:0] unused_above;

    assign group_any[g] = |free_map[16 * g +: 16];

    dtt_first_one #(
      .WIDTH (16)
    ) u_first_bit (
      .bits  (free_map[16 * g +: 16]),
      .first (bit_first[g]),
      .above (unused_above)
    );
  end

  logic [15:0] unused_group_above;

  dtt_first_one #(
    .WIDTH (16)
  ) u_first_group (
    .bits  (group_any),
    .first (group_first),
    .above (unused_group_above)
  );

  always_comb begin
    found_bit = '0;
    for (int g = 0; g < 16; g++)
      found_bit = found_bit | ({16{group_first[g]}} & bit_first[g]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int g = 0; g < 16; g++) begin
        for (int b = 0; b < 16; b++) begin
          if (release_entry && ram_address == 8'(16 * g + b))
            free_map[16 * g + b] <= 1'b1;
          else if (take_slot && group_first[g] && bit_first[g][b])
            free_map[16 * g + b] <= 1'b0;
        end
      end
    end
  end

  // slot queue of two, the head used by a spill
  logic        write_side;
  logic        read_side;
  logic [15:0] queued_group [2];
  logic [15:0] queued_bit [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      write_side <= 1'b0;
      read_side <= 1'b0;
    end else begin
      slot_count <= slot_count + 2'(take_slot) - 2'(spill);
      write_side <= write_side ^ take_slot;
      read_side <= read_side ^ spill;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_slot
    logic        slot_clk;
    logic [15:0] group;
    logic [15:0] bits;

    assign queued_group[side] = group;
    assign queued_bit[side] = bits;

    dtt_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take_slot && write_side == side),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      group <= group_first;
      bits <= found_bit;
    end
  end

  assign slot_group = queued_group[read_side];
  assign slot_bit = queued_bit[read_side];

  always_comb begin
    slot = '0;
    for (int i = 0; i < 16; i++) begin
      if (slot_group[i])
        slot[7:4] = slot[7:4] | 4'(i);
      if (slot_bit[i])
        slot[3:0] = slot[3:0] | 4'(i);
    end
  end

  // free count, the prefetched slots included
  // the next values and flags are formed ahead of the spill decision, which comes late
  logic       count_down;
  logic       count_up;
  logic [8:0] count_less;
  logic [8:0] count_more;

  assign count_down = spill && !release_entry;
  assign count_up = release_entry && !spill;
  assign count_less = free_count - 9'd1;
  assign count_more = free_count + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 9'd256;
      above_reserve <= 1'b1;
      empty <= 1'b0;
      admit <= 1'b1;
    end else if (count_down) begin
      free_count <= count_less;
      above_reserve <= free_count > 9'd49;
      empty <= free_count == 9'd1;
      admit <= free_count >= 9'd25;
    end else if (count_up) begin
      free_count <= count_more;
      above_reserve <= free_count > 9'd47;
      empty <= 1'b0;
      admit <= free_count >= 9'd23;
    end
  end

endmodule
