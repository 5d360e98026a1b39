module dtt_fill_broadcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fill_valid,
  input  logic              fill_last,
  input  logic [8:0]        fill_index,
  input  logic [112:0]      fill_data,
  input  logic              fill_ready,
  output logic              fill_held,
  output logic              load_pending,
  output logic [3:0]        column_valid,
  output logic [3:0][8:0]   column_index,
  output logic [3:0][112:0] column_data
);

  localparam int BEAT_BITS = 9 + 113;

  // input register at the west pins
  logic                 accept;
  logic                 input_valid;
  logic                 input_last;
  logic [BEAT_BITS-1:0] input_beat;
  logic                 input_clk;

  assign accept = fill_valid && fill_ready;

  dtt_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_last <= fill_last;
    input_beat <= {fill_index, fill_data};
  end

  // one stage per column along the center channel, each loading from the column to its west
  logic [2:0][BEAT_BITS-1:0] column_beat;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic                 previous_valid;
    logic [BEAT_BITS-1:0] previous_beat;
    logic                 column_clk;

    if (c == 0) begin : g_first
      assign previous_valid = input_valid;
      assign previous_beat = input_beat;
    end else begin : g_next
      assign previous_valid = column_valid[c-1];
      assign previous_beat = column_beat[c-1];
    end

    dtt_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (previous_valid),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    logic [BEAT_BITS-1:0] beat;

    always_ff @(posedge column_clk) begin
      beat <= previous_beat;
    end

    if (c < 3) begin : g_onward
      assign column_beat[c] = beat;
    end

    assign column_index[c] = beat[BEAT_BITS-1:113];
    assign column_data[c] = beat[112:0];
  end

  // a beat at the last column's pins is in its trees two cycles later, when the phase has
  // moved on at the earliest
  logic load_open;

  // a beat already taken, in the input register or in the chain, runs on to the last column
  // during a core reset, so that every walker writes it and holds the same trees afterwards;
  // fill_ready is low while the core reset is, so no beat enters the input register then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      column_valid <= {column_valid[2:0], input_valid};
      load_open <= 1'b0;
    end else begin
      input_valid <= accept;
      column_valid <= {column_valid[2:0], input_valid};
      if (input_valid)
        load_open <= !input_last;
    end
  end

  assign fill_held = input_valid;
  assign load_pending = load_open || input_valid || column_valid != '0;

endmodule
