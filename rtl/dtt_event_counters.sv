module dtt_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ev_test,
  input  logic [7:0]  ev_cc,
  input  logic [7:0]  ev_pp,
  input  logic [7:0]  ev_split,
  input  logic [7:0]  ev_oversize,
  input  logic [7:0]  ev_overflow,
  input  logic [7:0]  ev_done,
  input  logic        clear,
  input  logic [2:0]  select,
  output logic [47:0] snapshot,
  output logic [3:0]  done_count,
  output logic        overflow_seen
);

  localparam int COUNTERS = 7;

  logic [7:0]  events [COUNTERS];
  logic [3:0]  increment [COUNTERS];
  logic [47:0] count [COUNTERS];

  // walker pulses, registered beside each walker and again on arrival
  logic [7:0] near [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < COUNTERS; n++) begin
        near[n] <= '0;
        events[n] <= '0;
      end
    end else begin
      near[0] <= ev_test;
      near[1] <= ev_cc;
      near[2] <= ev_pp;
      near[3] <= ev_split;
      near[4] <= ev_oversize;
      near[5] <= ev_overflow;
      near[6] <= ev_done;
      for (int n = 0; n < COUNTERS; n++)
        events[n] <= near[n];
    end
  end

  // counters of 48 bits, with the sums registered before the add
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [3:0] sum;

    always_comb begin
      sum = '0;
      for (int w = 0; w < 8; w++)
        sum = sum + 4'(events[n][w]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        increment[n] <= '0;
      else
        increment[n] <= sum;
    end

    // four parts of 12 bits, each upper part stepping in the cycle in which the carry runs
    // through every part below it, so that no carry chain is longer than 12 bits
    logic [3:0][11:0] part;
    logic [3:1]       part_step;
    logic [11:0]      low_sum;
    logic             carry;
    logic             low_clk;
    logic [11:0]      low;

    assign {carry, low_sum} = {1'b0, part[0]} + 13'(increment[n]);
    assign part_step[1] = carry;
    assign part_step[2] = carry && part[1] == '1;
    assign part_step[3] = carry && part[1] == '1 && part[2] == '1;

    dtt_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (!rst_n || clear || increment[n] != '0),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n || clear)
        low <= '0;
      else
        low <= low_sum;
    end

    assign part[0] = low;

    for (genvar k = 1; k < 4; k++) begin : g_part
      logic        part_clk;
      logic [11:0] value;

      dtt_clock_gate u_part_gate (
        .clk         (clk),
        .enable      (!rst_n || clear || part_step[k]),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      always_ff @(posedge part_clk) begin
        if (!rst_n || clear)
          value <= '0;
        else
          value <= value + 12'd1;
      end

      assign part[k] = value;
    end

    assign count[n] = part;
  end

  // select 7 is never sent, and reads ROOTS_DONE
  always_comb begin
    case (select)
      3'd0: snapshot = count[0];
      3'd1: snapshot = count[1];
      3'd2: snapshot = count[2];
      3'd3: snapshot = count[3];
      3'd4: snapshot = count[4];
      3'd5: snapshot = count[5];
      default: snapshot = count[6];
    endcase
  end

  assign done_count = increment[6];
  assign overflow_seen = events[5] != '0;

endmodule
