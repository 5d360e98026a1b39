module dtt_node_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [8:0]   fill_index,
  input  logic [112:0] fill_data,
  output logic         fill_pending,
  input  logic         read_valid,
  input  logic [8:0]   read_target,
  input  logic [8:0]   read_source,
  output logic [112:0] target_node,
  output logic [112:0] source_node
);

  // fill register at the pins
  logic         fill_clk;
  logic [8:0]   fill_node;
  logic [112:0] fill_word;

  dtt_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      fill_pending <= 1'b0;
    else
      fill_pending <= fill_valid;
  end

  always_ff @(posedge fill_clk) begin
    fill_node <= fill_index;
    fill_word <= fill_data;
  end

  // macro controls
  logic [127:0] write_word;
  logic [1:0]   write_bank;
  logic [1:0]   target_enable;
  logic [1:0]   source_enable;
  logic [7:0]   target_address;
  logic [7:0]   source_address;

  assign write_word = {15'd0, fill_word};
  assign write_bank[0] = fill_pending & ~fill_node[8];
  assign write_bank[1] = fill_pending & fill_node[8];
  assign target_enable[0] = write_bank[0] | (read_valid & ~read_target[8]);
  assign target_enable[1] = write_bank[1] | (read_valid & read_target[8]);
  assign source_enable[0] = write_bank[0] | (read_valid & ~read_source[8]);
  assign source_enable[1] = write_bank[1] | (read_valid & read_source[8]);
  assign target_address = fill_pending ? fill_node[7:0] : read_target[7:0];
  assign source_address = fill_pending ? fill_node[7:0] : read_source[7:0];

  // copy a for targets, copy b for sources
  logic [112:0] target_word [2];
  logic [112:0] source_word [2];
  logic [14:0]  unused_target [2];
  logic [14:0]  unused_source [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    dtt_node_ram u_copy_a (
      .clk        (clk),
      .enable     (target_enable[bank]),
      .write      (write_bank[bank]),
      .address    (target_address),
      .write_data (write_word),
      .read_data  ({unused_target[bank], target_word[bank]})
    );

    dtt_node_ram u_copy_b (
      .clk        (clk),
      .enable     (source_enable[bank]),
      .write      (write_bank[bank]),
      .address    (source_address),
      .write_data (write_word),
      .read_data  ({unused_source[bank], source_word[bank]})
    );
  end

  // bank select for stage m
  logic read_valid_m;
  logic target_bank_m;
  logic source_bank_m;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid_m <= 1'b0;
    else
      read_valid_m <= read_valid;
  end

  always_ff @(posedge clk) begin
    target_bank_m <= read_target[8];
    source_bank_m <= read_source[8];
  end

  // node register
  logic node_clk;
  logic [112:0] target_read;
  logic [112:0] source_read;

  assign target_read = target_bank_m ? target_word[1] : target_word[0];
  assign source_read = source_bank_m ? source_word[1] : source_word[0];

  dtt_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (read_valid_m),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    target_node <= target_read;
    source_node <= source_read;
  end

endmodule
