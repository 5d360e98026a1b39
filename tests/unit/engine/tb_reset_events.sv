`timescale 1ps / 1ps

// a core reset that reaches a walker's reset register in the cycle in which a pulse stands on
// one of the walker's event pins; after the reset, STATUS and every event counter must read
// their reset values at the bus
//
// The overflow case is run once to record, for each walker and event pin, the clk edges
// (counted from the edge that takes the first root pair) at which the pin is high, and a core
// reset is timed to find how many edges after the fall each walker's reset register is first
// high. The case is then run again from the same state for each event pin and walker, with
// rst_n falling so that the walker's reset register is first high at the edge of one of the
// recorded pulses. The bench checks through the walker's own signals that the reset met the
// pulse, and tries the next pulse where it did not; a walker and pin whose tries all missed
// fail the bench.
module tb_reset_events;

  localparam int CLK_HALF = 588;
  localparam int HCLK_HALF = 1250;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 200000;
  localparam int POLL_LIMIT = 4000;
  localparam int TRIES = 4;
  localparam int NODES = 512;

  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] COUNT_BASE = 12'h040;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_last = 1'b0;
  logic [8:0]   fill_index = '0;
  logic [127:0] fill_data = '0;
  logic         fill_ready;
  logic         root_valid = 1'b0;
  logic         root_last = 1'b0;
  logic [31:0]  root_data = '0;
  logic         root_ready;
  logic         cc_valid;
  logic [255:0] cc_data;
  logic         pp_valid;
  logic [63:0]  pp_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  always #CLK_HALF clk = !clk;
  always #HCLK_HALF hclk = !hclk;

  dtt_engine dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .fill_valid (fill_valid), .fill_last (fill_last), .fill_index (fill_index), .fill_data (fill_data),
    .fill_ready (fill_ready),
    .root_valid (root_valid), .root_last (root_last), .root_data (root_data), .root_ready (root_ready),
    .cc_valid (cc_valid), .cc_data (cc_data), .cc_ready (1'b1),
    .pp_valid (pp_valid), .pp_data (pp_data), .pp_ready (1'b1),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (1'b0), .hsize (3'b010), .hwdata (32'h0),
    .hready (hreadyout), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out)
  );

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("error %0t: %s", $time, message);
    end
  endtask

  // the overflow case of the engine bench
  string        case_folder;
  logic [127:0] case_tree [NODES];
  logic [35:0]  case_roots [128];
  logic [47:0]  case_counts [7];
  int           root_count;

  task automatic read_case();
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/overflow";
    case_tree[NODES - 1] = '1;
    case_counts[6] = '1;
    $readmemh({case_folder, "/tree.hex"}, case_tree);
    $readmemh({case_folder, "/counts.hex"}, case_counts);
    if (case_tree[NODES - 1] === '1 || case_counts[6] === '1)
      $fatal(1, "FAIL tb_reset_events: %s/tree.hex or counts.hex is missing or short", case_folder);
    root_count = int'(case_counts[0]);
    if (root_count < 1 || root_count > 128 || case_counts[5] == '0)
      $fatal(1, "FAIL tb_reset_events: %s holds %0d root pairs and %0d overflows", case_folder, root_count,
             case_counts[5]);
    case_roots[root_count - 1] = '1;
    $readmemh({case_folder, "/roots.hex"}, case_roots, 0, root_count - 1);
    if (case_roots[root_count - 1] === '1)
      $fatal(1, "FAIL tb_reset_events: %s/roots.hex is shorter than counts.hex says", case_folder);
  endtask

  // bus reads, one at a time
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;

    @(posedge hclk);
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(posedge hclk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!hreadyout && waits < POLL_LIMIT);
    data = hrdata;
    error = hresp || !hreadyout;
  endtask

  // STATUS once the core is up and configured
  task automatic wait_configured(input string what, output logic [31:0] status);
    bit error;
    int polls;

    polls = 0;
    do begin
      ahb_read(STATUS, status, error);
      polls++;
    end while ((error || !status[0]) && polls < POLL_LIMIT);
    check(!error && status[0], $sformatf("%s: the core did not come up configured", what));
  endtask

  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    bit error;
    int polls;

    polls = 0;
    do begin
      ahb_read(STATUS, status, error);
      polls++;
    end while ((error || !status[bit_index]) && polls < POLL_LIMIT);
    check(!error && status[bit_index], $sformatf("%s: STATUS[%0d] did not set", what, bit_index));
  endtask

  // STATUS and the seven event counters at their reset values
  task automatic check_reset_values(input string what);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    bit error;

    wait_configured(what, status);
    check(status[5:0] == 6'b000001, $sformatf("%s: STATUS reads 0x%02h after the reset, expected 0x01", what,
                                              status[5:0]));
    for (int n = 0; n < 7; n++) begin
      ahb_read(COUNT_BASE + 12'(8 * n), low, error);
      check(!error, $sformatf("%s: COUNT%0d_LO ERROR", what, n));
      ahb_read(COUNT_BASE + 12'(8 * n + 4), high, error);
      check(!error, $sformatf("%s: COUNT%0d_HI ERROR", what, n));
      check({high[15:0], low} == '0, $sformatf("%s: counter %0d reads %0d after the reset", what, n,
                                               {high[15:0], low}));
    end
  endtask

  // clk edges, and the walkers' reset registers and event pins as each edge samples them;
  // events in the order of the counters
  localparam int EVENTS = 7;
  localparam int KEEP = 16;
  localparam int FIRST_EDGE = 16;
  localparam string EVENT_NAME [EVENTS] = '{"test", "cell-cell", "particle", "split", "oversize", "overflow", "done"};

  longint     edge_count = 0;
  logic [7:0] walker_reset;
  logic [7:0] event_pins [EVENTS];

  assign walker_reset = {dut.u_walker_7.reset, dut.u_walker_6.reset, dut.u_walker_5.reset, dut.u_walker_4.reset,
                         dut.u_walker_3.reset, dut.u_walker_2.reset, dut.u_walker_1.reset, dut.u_walker_0.reset};
  assign event_pins[0] = dut.ev_test;
  assign event_pins[1] = dut.ev_cc;
  assign event_pins[2] = dut.ev_pp;
  assign event_pins[3] = dut.ev_split;
  assign event_pins[4] = dut.ev_oversize;
  assign event_pins[5] = dut.ev_overflow;
  assign event_pins[6] = dut.ev_done;

  bit                 recording = 1'b0;
  bit                 measuring = 1'b0;
  longint             first_root_edge = -1;
  longint             fall_edge = 0;
  longint             pulses [8 * EVENTS][KEEP];
  int                 kept [8 * EVENTS];
  int                 pulse_count [EVENTS][8];
  int                 latency [8];
  bit                 reached [8];
  logic [EVENTS-1:0]  caught [8];

  always @(posedge clk) begin
    edge_count++;
    if (root_valid && root_ready && first_root_edge < 0)
      first_root_edge = edge_count;
    if (recording && first_root_edge >= 0)
      for (int e = 0; e < EVENTS; e++)
        for (int w = 0; w < 8; w++)
          if (event_pins[e][w]) begin
            pulse_count[e][w]++;
            if (edge_count - first_root_edge >= FIRST_EDGE && kept[8 * e + w] < KEEP) begin
              pulses[8 * e + w][kept[8 * e + w]] = edge_count - first_root_edge;
              kept[8 * e + w]++;
            end
          end
    if (measuring)
      for (int w = 0; w < 8; w++)
        if (!reached[w] && walker_reset[w]) begin
          reached[w] = 1'b1;
          latency[w] = int'(edge_count - fall_edge);
          for (int e = 0; e < EVENTS; e++)
            caught[w][e] = event_pins[e][w];
        end
  end

  // rst_n falls 300 ps after the given edge and rises 300 ps after an edge RESET_CYCLES later
  bit abort_roots = 1'b0;

  task automatic core_reset_after(input longint edge_number);
    // read 1 ps after each edge, once the edge count has moved
    while (edge_count < edge_number) begin
      @(posedge clk);
      #1;
    end
    #299;
    fall_edge = edge_count;
    for (int w = 0; w < 8; w++)
      reached[w] = 1'b0;
    measuring = 1'b1;
    rst_n = 1'b0;
    abort_roots = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #300;
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    measuring = 1'b0;
    root_valid = 1'b0;
    abort_roots = 1'b0;
  endtask

  task automatic load_tree();
    @(posedge clk);
    #100;
    for (int n = 0; n < NODES; n++) begin
      int cycles;

      fill_valid = 1'b1;
      fill_index = 9'(n);
      fill_data = case_tree[n];
      fill_last = n == NODES - 1;
      cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (!fill_ready && cycles < WAIT_LIMIT);
      #100;
    end
    fill_valid = 1'b0;
  endtask

  task automatic send_roots();
    @(posedge clk);
    #100;
    for (int p = 0; p < root_count && !abort_roots; p++) begin
      root_valid = 1'b1;
      root_data = case_roots[p][31:0];
      root_last = case_roots[p][32];
      do
        @(posedge clk);
      while (!root_ready && !abort_roots);
      #100;
      root_valid = 1'b0;
    end
  endtask

  // after a core reset: the core configured, then the case's tree loaded
  task automatic start_case(input string what);
    logic [31:0] status;

    wait_configured(what, status);
    load_tree();
    wait_status(1, what);
    first_root_edge = -1;
  endtask

  initial begin
    string what;

    // from a random start, the design's assertions count only once the resets have acted
    $assertoff(0, dut);
    read_case();
    repeat (6) @(posedge hclk);
    $asserton(0, dut);
    #100;
    hresetn = 1'b1;
    rst_n = 1'b1;
    check_reset_values("after the first reset");

    // the recording run, from a core reset like every later run
    core_reset_after(edge_count + 2);
    start_case("recording run");
    recording = 1'b1;
    send_roots();
    wait_status(4, "recording run");
    recording = 1'b0;
    for (int e = 0; e < EVENTS; e++)
      for (int w = 0; w < 8; w++) begin
        $display("info: walker %0d: %0d %s pulses", w, pulse_count[e][w], EVENT_NAME[e]);
        check(kept[8 * e + w] != 0, $sformatf("recording run: walker %0d gave no %s pulse from edge %0d on", w,
                                                 EVENT_NAME[e], FIRST_EDGE));
      end

    // the latency of each walker's reset register
    core_reset_after(edge_count + 2);
    for (int w = 0; w < 8; w++) begin
      check(reached[w], $sformatf("walker %0d reset register not high within the reset", w));
      $display("info: walker %0d reset register first high %0d edges after the fall", w, latency[w]);
    end
    check_reset_values("after the latency reset");

    // each walker's reset meets one pulse of each event pin, overflow first
    for (int k = 0; k < EVENTS; k++) begin
      int e;

      e = (k + 5) % EVENTS;
      for (int w = 0; w < 8; w++) begin
        int tries;
        bit met;

        tries = 0;
        met = 1'b0;
        while (!met && tries < TRIES && tries < kept[8 * e + w]) begin
          longint pulse;
          int expected_latency;

          pulse = pulses[8 * e + w][tries];
          expected_latency = latency[w];
          what = $sformatf("walker %0d, reset on its %s pulse at edge %0d", w, EVENT_NAME[e], pulse);
          start_case(what);
          fork
            send_roots();
            begin
              wait (first_root_edge >= 0);
              core_reset_after(first_root_edge + pulse - expected_latency);
            end
          join
          check(reached[w] && latency[w] == expected_latency,
                $sformatf("%s: reset register first high %0d edges after the fall, %0d before", what, latency[w],
                          expected_latency));
          met = caught[w][e];
          if (met)
            $display("info: %s: met, pins %b", what, caught[w]);
          else
            $display("info: %s: missed, the run took another course", what);
          check_reset_values(what);
          tries++;
        end
        check(met, $sformatf("walker %0d: no reset met one of its %s pulses in %0d tries", w, EVENT_NAME[e], tries));
      end
    end

    if (errors == 0)
      $display("PASS tb_reset_events: %0d checks", checks);
    else
      $display("FAIL tb_reset_events: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_reset_events: timed out with %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
