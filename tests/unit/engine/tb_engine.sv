`timescale 1ps / 1ps

module tb_engine;

  localparam int NUM_CONTEXTS = dtt_pkg::NUM_CONTEXTS;
  localparam int CLK_HALF = 588;
  localparam int HCLK_HALF = 1250;
  localparam int TREE_NODES = 73;

  localparam logic [31:0] ID_VALUE = {16'h4454, 8'd8, 8'(NUM_CONTEXTS)};

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] THETA = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;

  // status bits
  localparam int CONFIGURED = 0;
  localparam int LOADED = 1;
  localparam int LOADING = 2;
  localparam int RUNNING = 3;
  localparam int BATCH_END = 4;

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
  logic         cc_ready = 1'b1;
  logic         pp_valid;
  logic [63:0]  pp_data;
  logic         pp_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #CLK_HALF clk = !clk;
  always #HCLK_HALF hclk = !hclk;

  assign hready = hreadyout;

  dtt_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .fill_valid (fill_valid),
    .fill_last  (fill_last),
    .fill_index (fill_index),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .root_valid (root_valid),
    .root_last  (root_last),
    .root_data  (root_data),
    .root_ready (root_ready),
    .cc_valid   (cc_valid),
    .cc_data    (cc_data),
    .cc_ready   (cc_ready),
    .pp_valid   (pp_valid),
    .pp_data    (pp_data),
    .pp_ready   (pp_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // bus master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    bit          two_cycle_error;
    int          waits;
  } access_t;

  // with now set, the first address phase is driven at once (the caller is just past an hclk edge)
  task automatic ahb_run(ref access_t list[$], input bit now = 1'b0);
    int next_address = 0;
    int in_data = -1;
    bit previous_ready = 1'b1;
    bit previous_resp = 1'b0;

    if (!now) begin
      @(posedge hclk);
      #100;
    end
    while (next_address < list.size() || in_data >= 0) begin
      bit presented;

      presented = next_address < list.size();
      if (presented) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = list[next_address].address;
        hwrite = list[next_address].write;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (in_data >= 0)
        hwdata = list[in_data].data;
      @(posedge hclk);
      if (hready) begin
        if (in_data >= 0) begin
          list[in_data].read_data = hrdata;
          list[in_data].error = hresp;
          list[in_data].two_cycle_error = hresp && previous_resp && !previous_ready;
        end
        in_data = presented ? next_address : -1;
        if (presented)
          next_address++;
      end else if (in_data >= 0) begin
        list[in_data].waits++;
      end
      previous_ready = hready;
      previous_resp = hresp;
      #100;
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error, input bit now = 1'b0);
    access_t list[$];
    access_t one;

    one = '{write: 1'b0, address: address, data: '0, read_data: '0, error: 1'b0, two_cycle_error: 1'b0, waits: 0};
    list.push_back(one);
    ahb_run(list, now);
    data = list[0].read_data;
    error = list[0].error;
    if (error)
      check(list[0].two_cycle_error, $sformatf("read of 0x%03h: ERROR is not two cycles", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error, output int waits,
                          input bit now = 1'b0);
    access_t list[$];
    access_t one;

    one = '{write: 1'b1, address: address, data: data, read_data: '0, error: 1'b0, two_cycle_error: 1'b0, waits: 0};
    list.push_back(one);
    ahb_run(list, now);
    error = list[0].error;
    waits = list[0].waits;
    if (error)
      check(list[0].two_cycle_error, $sformatf("write of 0x%03h: ERROR is not two cycles", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what,
                             input bit now = 1'b0);
    logic [31:0] data;
    bit error;

    ahb_read(address, data, error, now);
    check(!error, $sformatf("%s: ERROR response", what));
    check(data === value, $sformatf("%s: read 0x%08h, expected 0x%08h", what, data, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string what);
    bit error;
    int waits;

    ahb_write(address, value, error, waits);
    check(!error, $sformatf("%s: ERROR response", what));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;

    ahb_read(STATUS, status, error);
    check(!error, "STATUS read: ERROR response");
  endtask

  // tree
  function automatic logic [15:0] to_half(input real value);
    int exponent;
    real mantissa;
    int fraction;

    exponent = 0;
    mantissa = value;
    while (mantissa >= 2.0) begin
      mantissa = mantissa / 2.0;
      exponent++;
    end
    while (mantissa < 1.0) begin
      mantissa = mantissa * 2.0;
      exponent--;
    end
    fraction = int'((mantissa - 1.0) * 1024.0);
    if (fraction > 1023)
      fraction = 1023;
    return {1'b0, 5'(exponent + 15), 10'(fraction)};
  endfunction

  function automatic logic [23:0] to_fixed(input real value);
    return 24'(longint'(value * 16777216.0));
  endfunction

  function automatic logic [127:0] make_node(input real x, input real y, input real z, input real radius,
                                             input int base, input int count, input bit leaf);
    logic [127:0] node;

    node = '0;
    node[23:0] = to_fixed(x);
    node[47:24] = to_fixed(y);
    node[71:48] = to_fixed(z);
    node[87:72] = to_half(radius);
    node[103:88] = 16'(base);
    node[111:104] = 8'(count);
    node[112] = leaf;
    return node;
  endfunction

  // root, eight interior octants, 64 leaves of four particles
  logic [127:0] tree [TREE_NODES];

  function automatic void build_tree();
    tree[0] = make_node(0.5, 0.5, 0.5, 0.866, 1, 8, 1'b0);
    for (int octant = 0; octant < 8; octant++) begin
      real x;
      real y;
      real z;

      x = 0.25 + 0.5 * (octant & 1);
      y = 0.25 + 0.5 * ((octant >> 1) & 1);
      z = 0.25 + 0.5 * ((octant >> 2) & 1);
      tree[1 + octant] = make_node(x, y, z, 0.433, 9 + 8 * octant, 8, 1'b0);
      for (int child = 0; child < 8; child++) begin
        real cx;
        real cy;
        real cz;

        cx = x - 0.125 + 0.25 * (child & 1);
        cy = y - 0.125 + 0.25 * ((child >> 1) & 1);
        cz = z - 0.125 + 0.25 * ((child >> 2) & 1);
        tree[9 + 8 * octant + child] = make_node(cx, cy, cz, 0.2165, 4 * (8 * octant + child), 4, 1'b1);
      end
    end
  endfunction

  // streaming drivers
  int  fill_beats_taken = 0;
  time fill_taken_at = 0;
  time root_taken_at = 0;

  task automatic send_fill(input int index, input logic [127:0] data, input bit last);
    fill_valid = 1'b1;
    fill_index = 9'(index);
    fill_data = data;
    fill_last = last;
    do
      @(posedge clk);
    while (!fill_ready);
    fill_beats_taken++;
    fill_taken_at = $time;
    #100;
    fill_valid = 1'b0;
  endtask

  bit watch_load = 1'b0;
  int load_stalls = 0;

  always @(posedge clk)
    if (watch_load && fill_valid && !fill_ready)
      load_stalls++;

  task automatic load_tree();
    @(posedge clk);
    #100;
    load_stalls = 0;
    watch_load = 1'b1;
    for (int n = 0; n < TREE_NODES; n++)
      send_fill(n, tree[n], n == TREE_NODES - 1);
    watch_load = 1'b0;
  endtask

  bit abort_roots = 1'b0;

  task automatic send_root(input int target, input int source, input int tag, input bit last);
    root_valid = 1'b1;
    root_data = {1'b0, 13'(tag), 9'(source), 9'(target)};
    root_last = last;
    do
      @(posedge clk);
    while (!root_ready && !abort_roots);
    root_taken_at = $time;
    #100;
    root_valid = 1'b0;
  endtask

  // pairs of octants, and the root with itself
  task automatic send_batch(input int pairs, input int tag_base);
    @(posedge clk);
    #100;
    for (int p = 0; p < pairs && !abort_roots; p++) begin
      int target;
      int source;

      target = (p == 0) ? 0 : 1 + (p % 8);
      source = (p == 0) ? 0 : 1 + ((p / 8) % 8);
      send_root(target, source, tag_base + p, p == pairs - 1);
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[bit_index] !== value && polls < limit);
    check(status[bit_index] === value, $sformatf("%s: STATUS[%0d] never became %0d", what, bit_index, value));
  endtask

  task automatic wait_batch_end(input string what);
    wait_status(BATCH_END, 1'b1, 4000, what);
  endtask

  // ready patterns
  int cc_ready_percent = 100;
  int pp_ready_percent = 100;
  bit cc_hold_low = 1'b0;

  always @(posedge clk) begin
    #200;
    cc_ready = !cc_hold_low && ($urandom_range(99) < cc_ready_percent);
    pp_ready = $urandom_range(99) < pp_ready_percent;
  end

  // scoreboard
  logic [30:0] cc_expected [8][$];
  int          pp_expected [logic [63:0]];
  int          pp_outstanding = 0;
  int          cc_records_out = 0;
  int          pp_records_out = 0;
  longint      event_total [7];
  bit          flushing = 1'b1;

  function automatic int cc_outstanding();
    int total;

    total = 0;
    for (int w = 0; w < 8; w++)
      total += cc_expected[w].size();
    return total;
  endfunction

  always @(posedge clk) begin
    if (flushing) begin
      for (int w = 0; w < 8; w++)
        cc_expected[w].delete();
      pp_expected.delete();
      pp_outstanding = 0;
    end else begin
      // records leaving the walkers
      for (int w = 0; w < 8; w++) begin
        if (dut.walker_cc_valid[w] && dut.walker_cc_ready[w])
          cc_expected[w].push_back(dut.walker_cc_data[w]);
        if (dut.walker_pp_valid[w] && dut.walker_pp_ready[w]) begin
          if (pp_expected.exists(dut.walker_pp_data[w]))
            pp_expected[dut.walker_pp_data[w]]++;
          else
            pp_expected[dut.walker_pp_data[w]] = 1;
          pp_outstanding++;
        end
      end

      // records leaving the engine, lane order kept
      if (cc_valid && cc_ready) begin
        check(cc_data != '0, "cc beat with no valid lane");
        for (int w = 0; w < 8; w++) begin
          if (cc_data[32*w+31]) begin
            cc_records_out++;
            if (cc_expected[w].size() == 0) begin
              check(1'b0, $sformatf("lane %0d record 0x%08h was never sent by its walker", w, cc_data[32*w+:31]));
            end else begin
              logic [30:0] expected;

              expected = cc_expected[w].pop_front();
              check(cc_data[32*w+:31] == expected,
                    $sformatf("lane %0d record 0x%08h, expected 0x%08h", w, cc_data[32*w+:31], expected));
            end
          end
        end
      end
      if (pp_valid && pp_ready) begin
        pp_records_out++;
        if (!pp_expected.exists(pp_data)) begin
          check(1'b0, $sformatf("particle record 0x%016h was never sent by a walker", pp_data));
        end else begin
          pp_expected[pp_data]--;
          pp_outstanding--;
          if (pp_expected[pp_data] == 0)
            pp_expected.delete(pp_data);
        end
      end
    end

    // walker events, for the counters
    for (int w = 0; w < 8 && !flushing; w++) begin
      event_total[0] += longint'(dut.ev_test[w]);
      event_total[1] += longint'(dut.ev_cc[w]);
      event_total[2] += longint'(dut.ev_pp[w]);
      event_total[3] += longint'(dut.ev_split[w]);
      event_total[4] += longint'(dut.ev_oversize[w]);
      event_total[5] += longint'(dut.ev_overflow[w]);
      event_total[6] += longint'(dut.ev_done[w]);
    end
  end

  // phase rules
  logic [15:0] run_theta;
  logic [15:0] run_threshold;
  bit          in_run = 1'b0;
  int          fill_after_root = 0;
  int          run_starts = 0;

  always @(posedge clk) begin
    if (rst_n && dut.core_rst_n) begin
      // no fill while a root pair is out, no root pair while a fill is in flight
      if (fill_valid && fill_ready)
        check(dut.u_root_dispatch.outstanding == '0 && dut.walker_root_valid == '0,
              "fill beat taken while a root pair is outstanding");
      if (dut.walker_root_valid != '0)
        check(!dut.u_fill_broadcast.load_pending, "root pair offered before the load is written");

      // the configuration holds for a whole run
      if (dut.u_core_control.phase == dut.u_core_control.RUN) begin
        if (!in_run) begin
          run_theta = dut.u_core_control.cfg_theta_inv2;
          run_threshold = dut.u_core_control.cfg_p2p_threshold;
          run_starts++;
        end else begin
          check(dut.u_core_control.cfg_theta_inv2 == run_theta && dut.u_core_control.cfg_p2p_threshold == run_threshold,
                "configuration changed within a run");
        end
        in_run = 1'b1;
      end else begin
        in_run = 1'b0;
      end

      // every record of a run has left before a fill can be taken again
      if (fill_ready && !flushing)
        check(cc_outstanding() == 0 && pp_outstanding == 0,
              $sformatf("fill_ready high with %0d cell-cell and %0d particle records still inside",
                        cc_outstanding(), pp_outstanding));
    end
  end

  // every root pair taken at the port is taken by exactly one walker, and that walker's
  // configuration pins hold the run's values from the cycle before the pair is offered
  int          roots_inside [logic [30:0]];
  logic [31:0] walker_config [8];
  logic [31:0] walker_config_before [8];

  assign walker_config[0] = {dut.u_walker_0.cfg_p2p_threshold, dut.u_walker_0.cfg_theta_inv2};
  assign walker_config[1] = {dut.u_walker_1.cfg_p2p_threshold, dut.u_walker_1.cfg_theta_inv2};
  assign walker_config[2] = {dut.u_walker_2.cfg_p2p_threshold, dut.u_walker_2.cfg_theta_inv2};
  assign walker_config[3] = {dut.u_walker_3.cfg_p2p_threshold, dut.u_walker_3.cfg_theta_inv2};
  assign walker_config[4] = {dut.u_walker_4.cfg_p2p_threshold, dut.u_walker_4.cfg_theta_inv2};
  assign walker_config[5] = {dut.u_walker_5.cfg_p2p_threshold, dut.u_walker_5.cfg_theta_inv2};
  assign walker_config[6] = {dut.u_walker_6.cfg_p2p_threshold, dut.u_walker_6.cfg_theta_inv2};
  assign walker_config[7] = {dut.u_walker_7.cfg_p2p_threshold, dut.u_walker_7.cfg_theta_inv2};

  always @(posedge clk) begin
    if (flushing || !rst_n || !dut.core_rst_n) begin
      roots_inside.delete();
    end else begin
      if (root_valid && root_ready) begin
        if (roots_inside.exists(root_data[30:0]))
          roots_inside[root_data[30:0]]++;
        else
          roots_inside[root_data[30:0]] = 1;
      end
      for (int w = 0; w < 8; w++) begin
        if (dut.walker_root_valid[w]) begin
          check(in_run && walker_config_before[w] == {run_threshold, run_theta},
                $sformatf("walker %0d offered a root pair with configuration 0x%08h the cycle before, run 0x%04h_%04h",
                          w, walker_config_before[w], run_threshold, run_theta));
        end
        if (dut.walker_root_valid[w] && dut.walker_root_ready[w]) begin
          if (!roots_inside.exists(dut.walker_root_data[w])) begin
            check(1'b0, $sformatf("walker %0d took root pair 0x%08h, which the port did not take or a walker already took",
                                  w, dut.walker_root_data[w]));
          end else begin
            roots_inside[dut.walker_root_data[w]]--;
            if (roots_inside[dut.walker_root_data[w]] == 0)
              roots_inside.delete(dut.walker_root_data[w]);
          end
        end
      end
    end
    for (int w = 0; w < 8; w++)
      walker_config_before[w] = walker_config[w];
  end

  // ports stay quiet from the second clk edge of a core reset until the configuration lands
  int core_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges++;
    else if (dut.u_core_control.configured)
      core_reset_edges = 0;
    if (core_reset_edges >= 3 || (core_reset_edges > 0 && rst_n))
      check(!fill_ready && !root_ready && !cc_valid && !pp_valid, "port active during a core reset");
  end

  // tests
  task automatic drain_and_compare(input string what);
    repeat (20) @(posedge clk);
    check(cc_outstanding() == 0, $sformatf("%s: %0d cell-cell records not delivered", what, cc_outstanding()));
    check(pp_outstanding == 0, $sformatf("%s: %0d particle records not delivered", what, pp_outstanding));
    check(roots_inside.num() == 0, $sformatf("%s: %0d root pairs taken at the port and by no walker", what, roots_inside.num()));
  endtask

  task automatic check_counters(input string what);
    for (int n = 0; n < 7; n++) begin
      logic [31:0] low;
      logic [31:0] high;
      bit error;

      ahb_read(12'h040 + 12'(8 * n), low, error);
      check(!error, $sformatf("%s: COUNT%0d_LO ERROR", what, n));
      ahb_read(12'h044 + 12'(8 * n), high, error);
      check(!error, $sformatf("%s: COUNT%0d_HI ERROR", what, n));
      check({high[15:0], low} == 48'(event_total[n]),
            $sformatf("%s: counter %0d reads %0d, walkers pulsed %0d", what, n, {high[15:0], low}, event_total[n]));
      check(high[31:16] == '0, $sformatf("%s: COUNT%0d_HI upper half not zero", what, n));
    end
  endtask

  task automatic clear_counters();
    expect_write(CTRL, 32'h1, "CTRL CLEAR_COUNTERS");
    for (int n = 0; n < 7; n++)
      event_total[n] = 0;
  endtask

  task automatic release_resets();
    // hresetn is released on an hclk edge and an ID read is taken in the first cycle after
    access_t list[$];
    access_t one;

    @(posedge hclk);
    #100;
    hresetn = 1'b1;
    rst_n = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ID;
    hwrite = 1'b0;
    @(posedge hclk);
    check(hready, "address phase not taken in the first cycle after hresetn");
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    check(hready && !hresp && hrdata == ID_VALUE,
          $sformatf("ID read in the first cycle after hresetn returned 0x%08h", hrdata));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int waits;
    access_t list[$];
    access_t one;
    logic [11:0] offsets [8];

    offsets = '{12'h00C, 12'h018, 12'h03C, 12'h078, 12'h07C, 12'h080, 12'h400, 12'hFFC};
    expect_read(ID, ID_VALUE, "ID");
    expect_read(CTRL, 32'h0, "CTRL read");
    expect_read(THETA, 32'h0000_1000, "THETA_INV2 reset value");
    expect_read(THRESHOLD, 32'h0000_0040, "P2P_THRESHOLD reset value");
    read_status(status);
    check(status == 32'h1, $sformatf("STATUS after reset reads 0x%08h", status));
    for (int n = 0; n < 7; n++) begin
      expect_read(12'h040 + 12'(8 * n), 32'h0, $sformatf("COUNT%0d_LO after reset", n));
      expect_read(12'h044 + 12'(8 * n), 32'h0, $sformatf("COUNT%0d_HI after reset", n));
    end
    for (int i = 0; i < 8; i++) begin
      one = '{write: 1'b0, address: offsets[i], data: '0, read_data: '0, error: 1'b0, two_cycle_error: 1'b0, waits: 0};
      list.delete();
      list.push_back(one);
      ahb_run(list);
      check(list[0].read_data == 0 && !list[0].error && list[0].waits == 0,
            $sformatf("unmapped 0x%03h: data 0x%08h, %0d waits", offsets[i], list[0].read_data, list[0].waits));
      one.write = 1'b1;
      one.data = 32'hFFFF_FFFF;
      list.delete();
      list.push_back(one);
      ahb_run(list);
      check(!list[0].error && list[0].waits == 0, $sformatf("unmapped write 0x%03h", offsets[i]));
    end

    // writes to read-only registers are ignored
    expect_write(ID, 32'h1234_5678, "ID write");
    expect_read(ID, ID_VALUE, "ID after write");
    expect_write(STATUS, 32'hFFFF_FFFF, "STATUS write");
    read_status(status);
    check(status == 32'h1, "STATUS changed by a write");
    expect_write(12'h040, 32'hFFFF_FFFF, "COUNT0_LO write");
    expect_read(12'h040, 32'h0, "COUNT0_LO after write");

    // a configuration write is held until the core has taken the value
    ahb_write(THETA, 32'h0000_2000, error, waits);
    check(!error && waits >= 3, $sformatf("THETA_INV2 write: error %0d, %0d waits", error, waits));
    check(dut.u_core_link.request[15:0] == 16'h2000, "THETA_INV2 write completed before the core took it");
    ahb_write(THRESHOLD, 32'hABCD_0030, error, waits);
    check(!error && waits >= 3, $sformatf("P2P_THRESHOLD write: error %0d, %0d waits", error, waits));
    check(dut.u_core_link.request[31:16] == 16'h0030, "P2P_THRESHOLD write completed before the core took it");
    expect_read(THETA, 32'h0000_2000, "THETA_INV2 read back");
    expect_read(THRESHOLD, 32'h0000_0030, "P2P_THRESHOLD read back");

    // pipelined: the register changes exactly when its write completes
    list.delete();
    one = '{write: 1'b0, address: THETA, data: '0, read_data: '0, error: 1'b0, two_cycle_error: 1'b0, waits: 0};
    list.push_back(one);
    one.write = 1'b1;
    one.data = 32'h0000_3000;
    list.push_back(one);
    one.write = 1'b0;
    list.push_back(one);
    one.address = ID;
    list.push_back(one);
    ahb_run(list);
    check(list[0].read_data == 32'h2000 && list[0].waits == 0, "pipelined THETA_INV2 read before the write");
    check(list[2].read_data == 32'h3000 && list[2].waits == 0, "pipelined THETA_INV2 read after the write");
    check(list[3].read_data == ID_VALUE && list[3].waits == 0, "pipelined ID read");
    expect_write(THETA, 32'h0000_2000, "THETA_INV2 restore");

    // wait states of the other core accesses
    ahb_write(CTRL, 32'h3, error, waits);
    check(!error && waits >= 3, "CTRL write is not taken by the core");
    list.delete();
    one = '{write: 1'b0, address: STATUS, data: '0, read_data: '0, error: 1'b0, two_cycle_error: 1'b0, waits: 0};
    list.push_back(one);
    one.address = 12'h040;
    list.push_back(one);
    one.address = 12'h044;
    list.push_back(one);
    ahb_run(list);
    check(list[0].waits >= 3 && list[1].waits >= 3 && list[2].waits == 0, "wait states of STATUS and COUNT reads");
    $display("info: core access wait states %0d, %0d", list[0].waits, list[1].waits);
  endtask

  task automatic test_load_and_run(input int pairs, input int tag_base, input string what);
    logic [31:0] status;

    if (!dut.u_core_control.loaded || what == "first load") begin
      load_tree();
      check(load_stalls == 0, $sformatf("%s: load stalled for %0d cycles", what, load_stalls));
      read_status(status);
      check(status[LOADED] && !status[LOADING], $sformatf("%s: STATUS 0x%02h after the load", what, status));
    end
    send_batch(pairs, tag_base);
    wait_batch_end(what);
    drain_and_compare(what);
  endtask

  task automatic test_overlap();
    logic [31:0] status;
    int start_runs;

    // fill beat and root pair accepted in the same cycle: the load comes first
    start_runs = run_starts;
    @(posedge clk);
    #100;
    check(fill_ready && root_ready, "overlap: readies not both high in idle");
    fork
      send_fill(511, tree[0], 1'b1);
      send_root(0, 0, 100, 1'b1);
    join
    check(fill_taken_at == root_taken_at, "same cycle: fill beat and root pair not taken in one cycle");
    wait_batch_end("same cycle");
    check(run_starts == start_runs + 1, "same cycle: no run");
    drain_and_compare("same cycle");

    // root pair one cycle ahead of the fill beat
    @(posedge clk);
    #100;
    fork
      send_root(0, 0, 101, 1'b1);
      begin
        @(posedge clk);
        #100;
        send_fill(510, tree[0], 1'b1);
      end
    join
    check(fill_taken_at == root_taken_at + 2 * CLK_HALF, "root first: not one cycle apart");
    wait_batch_end("root first");
    drain_and_compare("root first");
    check(fill_beats_taken % TREE_NODES == 2, "root first: fill beat one cycle later was not taken");

    // fill beat one cycle ahead of the root pair
    @(posedge clk);
    #100;
    fork
      send_fill(509, tree[0], 1'b1);
      begin
        @(posedge clk);
        #100;
        send_root(0, 0, 102, 1'b1);
      end
    join
    check(root_taken_at == fill_taken_at + 2 * CLK_HALF, "fill first: not one cycle apart");
    wait_batch_end("fill first");
    drain_and_compare("fill first");

    // a two-beat load that starts while a root pair waits keeps fill_ready high
    @(posedge clk);
    #100;
    fork
      send_root(0, 0, 103, 1'b1);
      begin
        send_fill(508, tree[0], 1'b0);
        send_fill(507, tree[0], 1'b1);
      end
    join
    wait_batch_end("two-beat load");
    drain_and_compare("two-beat load");
  endtask

  // a second batch follows at once; its pairs wait in the root buffer while the first drains
  task automatic test_back_to_back();
    int start_runs;

    start_runs = run_starts;
    cc_ready_percent = 60;
    send_batch(10, 600);
    send_batch(6, 620);
    wait (run_starts == start_runs + 2);
    check(!fill_ready, "back to back: fill_ready high between the batches");
    wait_batch_end("back to back");
    check(run_starts == start_runs + 2, $sformatf("back to back: %0d runs", run_starts - start_runs));
    drain_and_compare("back to back");
    cc_ready_percent = 100;
  endtask

  task automatic test_long_backpressure();
    logic [31:0] status;

    cc_hold_low = 1'b1;
    pp_ready_percent = 30;
    send_batch(24, 200);
    repeat (4000) @(posedge clk);
    read_status(status);
    check(status[RUNNING] && !status[BATCH_END] && !fill_ready, $sformatf("back-pressure: STATUS 0x%02h", status));
    check(cc_outstanding() > 0, "back-pressure: no record held back");
    cc_hold_low = 1'b0;
    cc_ready_percent = 50;
    wait_batch_end("back-pressure");
    drain_and_compare("back-pressure");
    cc_ready_percent = 100;
    pp_ready_percent = 100;
  endtask

  task automatic test_config_in_run();
    bit error;
    int waits;

    // a write during a run applies from the next run
    fork
      send_batch(16, 300);
      begin
        wait (dut.u_core_control.phase == dut.u_core_control.RUN);
        ahb_write(THETA, 32'h0000_1800, error, waits);
        check(!error, "THETA_INV2 write in a run");
        check(dut.u_core_control.cfg_theta_inv2 == 16'h2000 || dut.u_core_control.phase != dut.u_core_control.RUN,
              "THETA_INV2 write changed the running batch");
      end
    join
    wait_batch_end("configuration in a run");
    send_batch(2, 320);
    wait_batch_end("configuration next run");
    check(run_theta == 16'h1800, $sformatf("next run used THETA_INV2 0x%04h", run_theta));
    drain_and_compare("configuration in a run");
  endtask

  task automatic test_fabric_reset();
    bit error;
    int waits;

    // mid-run; the batch keeps its configuration, the next gets the defaults
    expect_write(THETA, 32'h0000_2400, "THETA_INV2 before fabric reset");
    fork
      send_batch(16, 400);
      begin
        wait (dut.u_core_control.phase == dut.u_core_control.RUN);
        repeat (30) @(posedge clk);
        @(posedge hclk);
        #100;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #100;
        hresetn = 1'b1;
        expect_read(THRESHOLD, 32'h0000_0040, "P2P_THRESHOLD in the first cycle after hresetn", 1'b1);
        check(run_theta == 16'h2400 && dut.u_core_control.cfg_theta_inv2 == 16'h2400, "fabric reset changed the running batch");
      end
    join
    wait_batch_end("fabric reset");
    drain_and_compare("fabric reset");
    send_batch(2, 420);
    wait_batch_end("after fabric reset");
    check(run_theta == 16'h1000 && run_threshold == 16'h0040,
          $sformatf("run after fabric reset used 0x%04h, 0x%04h", run_theta, run_threshold));

    // a core access in the first cycle after hresetn waits for the defaults first
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #100;
    hresetn = 1'b1;
    ahb_write(THRESHOLD, 32'h0000_0050, error, waits, 1'b1);
    check(!error, "P2P_THRESHOLD write in the first cycle after hresetn");
    check(dut.u_core_link.request[31:16] == 16'h0050 && dut.u_core_link.request[15:0] == 16'h1000,
          "core configuration after a fabric reset and a write");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int waits;

    // mid-run with records queued; the core comes back empty and configured
    cc_ready_percent = 20;
    fork
      send_batch(16, 500);
      begin
        wait (dut.u_core_control.phase == dut.u_core_control.RUN);
        repeat (200) @(posedge clk);
        #300;
        rst_n = 1'b0;
        flushing = 1'b1;
        abort_roots = 1'b1;
      end
    join
    ahb_read(STATUS, data, error);
    check(error, "STATUS read during a core reset did not end with ERROR");
    ahb_write(THETA, 32'h0000_2800, error, waits);
    check(error, "THETA_INV2 write during a core reset did not end with ERROR");
    expect_read(THETA, 32'h0000_1000, "THETA_INV2 after a failed write");
    expect_read(ID, ID_VALUE, "ID during a core reset");
    root_valid = 1'b0;
    abort_roots = 1'b0;

    // an access in the first hclk cycle after the core reset still sees the core down
    @(posedge hclk);
    #100;
    rst_n = 1'b1;
    ahb_read(STATUS, data, error, 1'b1);
    check(error, "STATUS read in the first cycle after a core reset: no ERROR");
    repeat (12) @(posedge clk);
    flushing = 1'b0;
    for (int n = 0; n < 7; n++)
      event_total[n] = 0;
    cc_ready_percent = 100;
    read_status(status);
    check(status[5:0] == 6'b000001, $sformatf("STATUS after a core reset reads 0x%02h", status));
    check(fill_ready && !root_ready, "core reset: not empty after the configuration landed");
    check(dut.u_core_link.request[31:0] == 32'h0050_1000, "core reset: configuration not sent again");
    test_load_and_run(8, 520, "first load");
  endtask

  task automatic test_both_resets();
    logic [31:0] status;
    bit error;

    @(posedge hclk);
    #100;
    rst_n = 1'b0;
    hresetn = 1'b0;
    flushing = 1'b1;
    repeat (4) @(posedge hclk);
    #100;
    rst_n = 1'b1;
    hresetn = 1'b1;
    flushing = 1'b0;

    // the fabric still sees the core in reset in the first cycle, so a core access there
    // ends with ERROR and a zero-wait access is answered
    ahb_read(STATUS, status, error, 1'b1);
    check(error, "STATUS read in the first cycle after both resets: no ERROR");
    expect_read(ID, ID_VALUE, "ID after both resets");
    repeat (4) @(posedge hclk);
    ahb_read(STATUS, status, error);
    check(!error, "STATUS read after both resets: ERROR");
    check(status[5:0] == 6'b000001, $sformatf("STATUS after both resets reads 0x%02h", status));
    check(dut.u_core_link.request[31:0] == 32'h0040_1000, "both resets: defaults not taken");
  endtask

  // scan: engine chain j runs through chains 2(j mod 2) and 2(j mod 2)+1 of walker j/2
  task automatic check_scan_wiring(input int w, input logic [3:0] walker_in, input logic [3:0] walker_out);
    check(walker_in[0] == scan_in[2*w] && walker_in[2] == scan_in[2*w+1],
          $sformatf("scan: walker %0d chain inputs 0 and 2", w));
    check(walker_in[1] == walker_out[0] && walker_in[3] == walker_out[2],
          $sformatf("scan: walker %0d chains 0 and 2 do not continue into 1 and 3", w));
    check(scan_out[2*w] == walker_out[1] && scan_out[2*w+1] == walker_out[3],
          $sformatf("scan: walker %0d chain outputs 1 and 3", w));
  endtask

  task automatic test_scan_wiring();
    for (int pattern = 0; pattern < 4; pattern++) begin
      scan_in = 16'($urandom);
      #10;
      check_scan_wiring(0, dut.u_walker_0.scan_in, dut.u_walker_0.scan_out);
      check_scan_wiring(1, dut.u_walker_1.scan_in, dut.u_walker_1.scan_out);
      check_scan_wiring(2, dut.u_walker_2.scan_in, dut.u_walker_2.scan_out);
      check_scan_wiring(3, dut.u_walker_3.scan_in, dut.u_walker_3.scan_out);
      check_scan_wiring(4, dut.u_walker_4.scan_in, dut.u_walker_4.scan_out);
      check_scan_wiring(5, dut.u_walker_5.scan_in, dut.u_walker_5.scan_out);
      check_scan_wiring(6, dut.u_walker_6.scan_in, dut.u_walker_6.scan_out);
      check_scan_wiring(7, dut.u_walker_7.scan_in, dut.u_walker_7.scan_out);
    end
    scan_in = '0;
  endtask

  // STATUS.OVERFLOW follows the overflow pulses, and CLEAR_OVERFLOW clears it
  task automatic check_overflow(input string what);
    logic [31:0] status;

    read_status(status);
    $display("info: %s: %0d overflow pulses", what, event_total[5]);
    check(status[5] == (event_total[5] != 0), $sformatf("%s: OVERFLOW %0d after %0d overflows", what, status[5], event_total[5]));
    expect_write(CTRL, 32'h2, "CTRL CLEAR_OVERFLOW");
    read_status(status);
    check(!status[5], $sformatf("%s: OVERFLOW not cleared", what));
  endtask

  // from a random start, the design is judged only once the resets have acted
  initial begin
    $assertoff(0, dut);
    build_tree();
    test_scan_wiring();
    repeat (6) @(posedge hclk);
    $asserton(0, dut);
    flushing = 1'b0;
    release_resets();
    test_registers();

    test_load_and_run(12, 0, "first load");
    check_counters("first run");
    check_overflow("first run");
    clear_counters();
    check_counters("after CLEAR_COUNTERS");

    // random back-pressure on both lists
    cc_ready_percent = 40;
    pp_ready_percent = 25;
    test_load_and_run(32, 20, "random ready");
    cc_ready_percent = 100;
    pp_ready_percent = 100;

    test_overlap();
    test_back_to_back();
    test_long_backpressure();
    test_config_in_run();
    check_counters("before resets");
    test_fabric_reset();
    test_core_reset();
    test_both_resets();

    $display("records out: %0d cell-cell, %0d particle; runs %0d", cc_records_out, pp_records_out, run_starts);
    if (errors == 0)
      $display("PASS tb_engine: %0d checks", checks);
    else
      $display("FAIL tb_engine: %0d of %0d checks failed", errors, checks);
    if (errors != 0)
      $fatal(1, "tb_engine failed");
    $finish;
  end

  initial begin
    #400ms;
    $fatal(1, "tb_engine timed out");
  end

endmodule
