`timescale 1ps / 1ps

module tb_merge;

  localparam int CLK_HALF = 588;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [7:0]       walker_cc_valid = '0;
  logic [7:0][30:0] walker_cc_data;
  logic [7:0]       walker_cc_ready;
  logic             cc_valid;
  logic [255:0]     cc_data;
  logic             cc_ready = 1'b0;
  logic             cc_empty;
  logic             cc_idle;
  logic [7:0]       walker_pp_valid = '0;
  logic [7:0][63:0] walker_pp_data;
  logic [7:0]       walker_pp_ready;
  logic             pp_valid;
  logic [63:0]      pp_data;
  logic             pp_ready = 1'b0;
  logic             pp_empty;
  logic             pp_idle;

  always #CLK_HALF clk = !clk;

  dtt_cc_merge u_cc_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .walker_cc_valid (walker_cc_valid),
    .walker_cc_data  (walker_cc_data),
    .walker_cc_ready (walker_cc_ready),
    .cc_valid        (cc_valid),
    .cc_data         (cc_data),
    .cc_ready        (cc_ready),
    .cc_empty        (cc_empty),
    .cc_idle         (cc_idle)
  );

  dtt_pp_merge u_pp_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .walker_pp_valid (walker_pp_valid),
    .walker_pp_data  (walker_pp_data),
    .walker_pp_ready (walker_pp_ready),
    .pp_valid        (pp_valid),
    .pp_data         (pp_data),
    .pp_ready        (pp_ready),
    .pp_empty        (pp_empty),
    .pp_idle         (pp_idle)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // sources: each walker sends numbered records; valid holds until taken
  int source_percent = 100;
  int sink_cc_percent = 100;
  int sink_pp_percent = 100;
  int stall_cycles = 0;
  bit sources_on = 1'b0;
  int cc_sent [8];
  int pp_sent [8];
  int cc_received [8];
  int pp_received [8];
  int cc_inside = 0;
  int pp_inside = 0;
  int cc_beats = 0;
  int pp_beats = 0;
  int cycles = 0;

  // occupancy one and two cycles back, which the registered empty flags report
  int cc_inside_before [2] = '{0, 0};
  int pp_inside_before [2] = '{0, 0};

  // output buffers: with every source sending, no cycle with the port ready may go without a beat
  bit toggle_ready = 1'b0;
  bit watch_gaps = 1'b0;
  int cc_gaps = 0;
  int pp_gaps = 0;

  always @(posedge clk) begin
    cycles++;

    // occupancy now, and the empty flags as the run end reads them, two cycles late
    if (rst_n) begin
      check(cc_idle == (cc_inside == 0), $sformatf("cc_idle %0d with %0d records inside", cc_idle, cc_inside));
      check(pp_idle == (pp_inside == 0), $sformatf("pp_idle %0d with %0d records inside", pp_idle, pp_inside));
      check(cc_empty == (cc_inside_before[1] == 0),
            $sformatf("cc_empty %0d with %0d records inside two cycles before", cc_empty, cc_inside_before[1]));
      check(pp_empty == (pp_inside_before[1] == 0),
            $sformatf("pp_empty %0d with %0d records inside two cycles before", pp_empty, pp_inside_before[1]));
    end
    cc_inside_before[1] = cc_inside_before[0];
    cc_inside_before[0] = cc_inside;
    pp_inside_before[1] = pp_inside_before[0];
    pp_inside_before[0] = pp_inside;
    if (watch_gaps) begin
      if (cc_ready && !cc_valid)
        cc_gaps++;
      if (pp_ready && !pp_valid)
        pp_gaps++;
    end

    // transfers at this edge
    for (int w = 0; w < 8; w++) begin
      if (walker_cc_valid[w] && walker_cc_ready[w]) begin
        cc_sent[w]++;
        cc_inside++;
      end
      if (walker_pp_valid[w] && walker_pp_ready[w]) begin
        pp_sent[w]++;
        pp_inside++;
      end
    end
    if (cc_valid && cc_ready) begin
      cc_beats++;
      check(cc_data != '0, "cell-cell beat with no valid lane");
      for (int w = 0; w < 8; w++) begin
        if (cc_data[32*w+31]) begin
          check(cc_data[32*w+28+:3] == 3'(w), $sformatf("lane %0d carries a record of walker %0d", w, cc_data[32*w+28+:3]));
          check(cc_data[32*w+:28] == 28'(cc_received[w]),
                $sformatf("lane %0d record %0d, expected %0d", w, cc_data[32*w+:28], cc_received[w]));
          cc_received[w]++;
          cc_inside--;
        end
      end
    end
    if (pp_valid && pp_ready) begin
      int w;

      pp_beats++;
      w = pp_data[60:56];
      check(pp_data[63:61] == '0, "particle record high bits not zero");
      check(w < 8, "particle record from no walker");
      if (w < 8) begin
        check(pp_data[55:0] == 56'(pp_received[w]),
              $sformatf("walker %0d particle record %0d, expected %0d", w, pp_data[55:0], pp_received[w]));
        pp_received[w]++;
      end
      pp_inside--;
    end

    // next cycle: valid stays until taken; the data is driven after the edge, so that the
    // gated entry clocks never see it change at their own edge
    #100;
    for (int w = 0; w < 8; w++) begin
      walker_cc_data[w] = {3'(w), 28'(cc_sent[w])};
      walker_pp_data[w] = {3'b000, 5'(w), 56'(pp_sent[w])};
      if (!walker_cc_valid[w] || walker_cc_ready[w])
        walker_cc_valid[w] = sources_on && ($urandom_range(99) < source_percent);
      if (!walker_pp_valid[w] || walker_pp_ready[w])
        walker_pp_valid[w] = sources_on && ($urandom_range(99) < source_percent);
    end
    if (stall_cycles > 0) begin
      stall_cycles--;
      cc_ready = 1'b0;
      pp_ready = 1'b0;
    end else if (toggle_ready) begin
      cc_ready = !cc_ready;
      pp_ready = !cc_ready;
    end else begin
      cc_ready = $urandom_range(99) < sink_cc_percent;
      pp_ready = $urandom_range(99) < sink_pp_percent;
    end
  end

  task automatic drain();
    sources_on = 1'b0;
    source_percent = 0;
    sink_cc_percent = 100;
    sink_pp_percent = 100;
    repeat (200) @(posedge clk);
    check(cc_inside == 0 && pp_inside == 0, $sformatf("records left: %0d cell-cell, %0d particle", cc_inside, pp_inside));
    for (int w = 0; w < 8; w++) begin
      check(cc_sent[w] == cc_received[w], $sformatf("lane %0d: %0d sent, %0d received", w, cc_sent[w], cc_received[w]));
      check(pp_sent[w] == pp_received[w], $sformatf("walker %0d: %0d particle records sent, %0d received", w, pp_sent[w], pp_received[w]));
    end
  endtask

  task automatic phase(input int cycles_run, input int source, input int sink_cc, input int sink_pp, input string what);
    int cc_start;
    int pp_start;
    int cc_before;
    int pp_before;

    cc_before = cc_beats;
    pp_before = pp_beats;
    sources_on = 1'b1;
    source_percent = source;
    sink_cc_percent = sink_cc;
    sink_pp_percent = sink_pp;
    repeat (cycles_run) @(posedge clk);
    $display("info: %s: %0d cell-cell beats and %0d particle records in %0d cycles", what,
             cc_beats - cc_before, pp_beats - pp_before, cycles_run);
    drain();
  endtask

  initial begin
    int cc_before;
    int pp_before;

    $assertoff(0, u_cc_merge, u_pp_merge);
    repeat (4) @(posedge clk);
    $asserton(0, u_cc_merge, u_pp_merge);
    #100;
    rst_n = 1'b1;

    // full rate: a beat and a particle record every cycle
    sources_on = 1'b1;
    source_percent = 100;
    sink_cc_percent = 100;
    sink_pp_percent = 100;
    repeat (50) @(posedge clk);
    cc_before = cc_beats;
    pp_before = pp_beats;
    repeat (1000) @(posedge clk);
    check(cc_beats - cc_before >= 999, $sformatf("full rate: %0d cell-cell beats in 1000 cycles", cc_beats - cc_before));
    check(pp_beats - pp_before >= 999, $sformatf("full rate: %0d particle records in 1000 cycles", pp_beats - pp_before));
    drain();

    // random patterns of valid and ready
    for (int round = 0; round < 40; round++)
      phase(500, $urandom_range(100), $urandom_range(100), $urandom_range(100), $sformatf("round %0d", round));

    // long stalls of both outputs
    sources_on = 1'b1;
    source_percent = 80;
    for (int stall = 0; stall < 10; stall++) begin
      stall_cycles = $urandom_range(2000);
      repeat (stall_cycles + 50) @(posedge clk);
    end
    drain();

    // toggling and random readies with every source sending: a beat in every ready cycle
    for (int pattern = 0; pattern < 2; pattern++) begin
      sources_on = 1'b1;
      source_percent = 100;
      sink_cc_percent = 50;
      sink_pp_percent = 50;
      toggle_ready = pattern == 0;
      repeat (100) @(posedge clk);
      cc_gaps = 0;
      pp_gaps = 0;
      cc_before = cc_beats;
      pp_before = pp_beats;
      watch_gaps = 1'b1;
      repeat (1000) @(posedge clk);
      watch_gaps = 1'b0;
      toggle_ready = 1'b0;
      $display("info: readies of pattern %0d (0 toggling, 1 random): %0d cell-cell beats and %0d particle records in 1000 cycles",
               pattern, cc_beats - cc_before, pp_beats - pp_before);
      check(cc_gaps == 0, $sformatf("cc_ready high with no beat in %0d cycles", cc_gaps));
      check(pp_gaps == 0, $sformatf("pp_ready high with no record in %0d cycles", pp_gaps));
      check(cc_beats - cc_before >= 450 && pp_beats - pp_before >= 450,
            $sformatf("%0d cell-cell beats and %0d particle records in 1000 cycles of half-rate readies",
                      cc_beats - cc_before, pp_beats - pp_before));
      drain();
    end

    // one walker alone keeps the particle output at full rate
    for (int w = 0; w < 8; w += 3) begin
      sources_on = 1'b0;
      repeat (20) @(posedge clk);
      pp_before = pp_beats;
      fork
        begin
          repeat (1000) begin
            @(posedge clk);
            #150;
            if (!walker_pp_valid[w] || walker_pp_ready[w])
              walker_pp_valid[w] = 1'b1;
          end
        end
      join
      check(pp_beats - pp_before >= 990, $sformatf("walker %0d alone: %0d particle records in 1000 cycles", w, pp_beats - pp_before));
      drain();
    end

    $display("records: %0d cell-cell beats, %0d particle records, %0d cycles", cc_beats, pp_beats, cycles);
    if (errors == 0)
      $display("PASS tb_merge: %0d checks", checks);
    else
      $display("FAIL tb_merge: %0d of %0d checks failed", errors, checks);
    if (errors != 0)
      $fatal(1, "tb_merge failed");
    $finish;
  end

endmodule
