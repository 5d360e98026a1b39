module tb_walker;

  parameter int NUM_CONTEXTS = 12;
  parameter bit PROBES = 1'b1;

  logic         clk = 1'b0;
  logic         rst;
  logic         fill_valid;
  logic [8:0]   fill_index;
  logic [127:0] fill_data;
  logic         root_valid;
  logic [31:0]  root_data;
  logic         root_ready;
  logic [15:0]  cfg_theta_inv2;
  logic [15:0]  cfg_p2p_threshold;
  logic         busy;
  logic         ev_test;
  logic         ev_cc;
  logic         ev_pp;
  logic         ev_split;
  logic         ev_oversize;
  logic         ev_overflow;
  logic         ev_done;
  logic [3:0]   scan_out;
  logic         cc_valid;
  logic [30:0]  cc_data;
  logic         cc_ready;
  logic         pp_valid;
  logic [63:0]  pp_data;
  logic         pp_ready;

  always #1 clk = ~clk;

  dtt_walker #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .fill_valid        (fill_valid),
    .fill_index        (fill_index),
    .fill_data         (fill_data),
    .root_valid        (root_valid),
    .root_data         (root_data),
    .root_ready        (root_ready),
    .cfg_theta_inv2    (cfg_theta_inv2),
    .cfg_p2p_threshold (cfg_p2p_threshold),
    .busy              (busy),
    .ev_test           (ev_test),
    .ev_cc             (ev_cc),
    .ev_pp             (ev_pp),
    .ev_split          (ev_split),
    .ev_oversize       (ev_oversize),
    .ev_overflow       (ev_overflow),
    .ev_done           (ev_done),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .cc_valid          (cc_valid),
    .cc_data           (cc_data),
    .cc_ready          (cc_ready),
    .pp_valid          (pp_valid),
    .pp_data           (pp_data),
    .pp_ready          (pp_ready)
  );

  // invariants of the units
  bind dtt_context_table context_table_checks #(.N (N)) u_checks (.*);
  bind dtt_pair_stack pair_stack_checks u_checks (.*);
  bind dtt_record_queue record_queue_checks u_checks (.*);
  bind dtt_node_store node_store_checks u_checks (.*);

  // tree image and the records of a scenario
  logic [127:0] tree [512];
  logic [30:0]  got_cc [$];
  logic [63:0]  got_pp [$];
  logic [30:0]  want_cc [$];
  logic [63:0]  want_pp [$];
  int           want_tests;
  int           want_splits;
  int           want_oversize;
  int           want_overflow;
  int           want_done;
  int           count_test;
  int           count_cc;
  int           count_pp;
  int           count_split;
  int           count_oversize;
  int           count_overflow;
  int           count_done;
  int           count_repeat;
  int           count_spill;
  int           count_refill;
  int           lowest_free;
  int           roots_taken;
  int           walks_open;
  int           roots_accepted;
  logic         dispatch_on;
  logic         ready_seen;
  logic [31:0]  dispatch_queue [$];
  int           failures;
  int           first_failures;
  int           ready_percent;
  int           cc_stall;
  int           pp_stall;
  logic         hold_cc;
  logic         hold_pp;
  logic [30:0]  held_cc;
  logic [63:0]  held_pp;

  // receivers and event counters
  always @(posedge clk) begin
    if (!rst) begin
      if (cc_valid && cc_ready)
        got_cc.push_back(cc_data);
      if (pp_valid && pp_ready)
        got_pp.push_back(pp_data);
      count_test += int'(ev_test);
      count_cc += int'(ev_cc);
      count_pp += int'(ev_pp);
      count_split += int'(ev_split);
      count_oversize += int'(ev_oversize);
      count_overflow += int'(ev_overflow);
      count_done += int'(ev_done);
    end
  end

  // coverage from inside the walker, left out for a netlist
  if (PROBES) begin : g_probes
    always @(posedge clk) begin
      if (!rst) begin
        count_repeat += int'(dut.issue_valid && dut.issue_repeat);
        count_spill += int'(dut.spill);
        count_refill += int'(dut.refill);
        if (int'(dut.u_pair_stack.free_count) < lowest_free)
          lowest_free = int'(dut.u_pair_stack.free_count);
      end
    end
  end

  // busy while a walk is open or a record is offered
  always @(posedge clk) begin
    if (rst) begin
      walks_open <= 0;
    end else begin
      if (walks_open > 0 && !busy)
        fail($sformatf("busy low with %0d walks open", walks_open));
      if ((cc_valid || pp_valid) && !busy)
        fail("busy low while a record is offered");
      walks_open <= walks_open + int'(root_valid && root_ready) - int'(ev_done);
      roots_accepted <= roots_accepted + int'(root_valid && root_ready);
    end
  end

  // root offers made the way the engine's dispatcher makes them: the offer register is loaded
  // one cycle after root_ready was seen high while it was empty, and it is held until taken
  always @(posedge clk) begin
    if (rst || !dispatch_on) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= root_ready;
      if (ready_seen && !root_valid && dispatch_queue.size() != 0) begin
        root_valid <= 1'b1;
        root_data <= dispatch_queue.pop_front();
      end else if (root_ready) begin
        root_valid <= 1'b0;
        root_data <= 'x;
      end
    end
  end

  // a record that was offered stays until it is taken
  always @(posedge clk) begin
    if (rst) begin
      hold_cc <= 1'b0;
      hold_pp <= 1'b0;
    end else begin
      if (hold_cc && cc_data != held_cc)
        fail($sformatf("cc record changed while waiting: %h to %h", held_cc, cc_data));
      if (hold_pp && pp_data != held_pp)
        fail($sformatf("pp record changed while waiting: %h to %h", held_pp, pp_data));
      if (hold_cc && !cc_valid)
        fail("cc valid dropped before the transfer");
      if (hold_pp && !pp_valid)
        fail("pp valid dropped before the transfer");
      hold_cc <= cc_valid && !cc_ready;
      hold_pp <= pp_valid && !pp_ready;
      held_cc <= cc_data;
      held_pp <= pp_data;
    end
  end

  // back-pressure with random ready and long stalls, apart on each port
  always @(negedge clk) begin
    if (cc_stall > 0) begin
      cc_stall--;
      cc_ready <= 1'b0;
    end else begin
      cc_ready <= $urandom_range(99) < ready_percent;
      if (ready_percent < 100 && $urandom_range(299) == 0)
        cc_stall = $urandom_range(300, 20);
    end
    if (pp_stall > 0) begin
      pp_stall--;
      pp_ready <= 1'b0;
    end else begin
      pp_ready <= $urandom_range(99) < ready_percent;
      if (ready_percent < 100 && $urandom_range(299) == 0)
        pp_stall = $urandom_range(300, 20);
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // reference decision, from the arithmetic of the specification
  function automatic int bit_length(logic [127:0] value);
    int length;
    length = 0;
    for (int i = 0; i < 128; i++)
      if (value[i])
        length = i + 1;
    return length;
  endfunction

  function automatic logic [127:0] round_up(logic [127:0] value, int bits);
    int shift;
    if (bit_length(value) <= bits)
      return value;
    shift = bit_length(value) - bits;
    return ((value + (128'd1 << shift) - 1) >> shift) << shift;
  endfunction

  function automatic logic [127:0] round_down(logic [127:0] value, int bits);
    int shift;
    if (bit_length(value) <= bits)
      return value;
    shift = bit_length(value) - bits;
    return (value >> shift) << shift;
  endfunction

  function automatic logic [127:0] radius(logic [15:0] code);
    if (code[14:10] == 0)
      return 128'(code[9:0]);
    return 128'(11'd1024 + 11'(code[9:0])) << (code[14:10] - 1);
  endfunction

  function automatic logic [127:0] square(logic [23:0] a, logic [23:0] b);
    longint difference;
    difference = longint'(a) - longint'(b);
    return 128'(difference * difference);
  endfunction

  function automatic logic [3:0] decide(logic [127:0] target, logic [127:0] source);
    logic [127:0] left;
    logic [127:0] distance;
    logic         accept;
    logic         both_leaf;
    logic         oversize;
    logic         split_source;
    left = round_up(radius(target[87:72]) + radius(source[87:72]), 12);
    left = round_up(left * left, 16);
    left = round_up(left * cfg_theta_inv2, 16);
    distance = square(target[23:0], source[23:0]) + square(target[47:24], source[47:24])
             + square(target[71:48], source[71:48]);
    distance = round_down(distance, 16);
    accept = target[86:82] < 16 && source[86:82] < 16 && left < (distance << 12);
    both_leaf = target[112] && source[112];
    oversize = both_leaf && 16'(target[111:104]) * 16'(source[111:104]) >= cfg_p2p_threshold;
    if (target[112] != source[112])
      split_source = target[112];
    else
      split_source = source[86:72] > target[86:72];
    return {accept, both_leaf, oversize, split_source};
  endfunction

  // reference walk, which drops a push when the stack holds capacity entries
  task automatic reference_walk(int target, int source, int tag, int capacity);
    int          side [$];
    int          stay [$];
    int          next [$];
    int          remaining [$];
    logic [3:0]  decision;
    logic [127:0] split_cell;
    int          children;
    int          top;
    forever begin
      decision = decide(tree[target], tree[source]);
      want_tests++;
      if (decision[3]) begin
        want_cc.push_back({13'(tag), 9'(source), 9'(target)});
      end else if (decision[2]) begin
        want_pp.push_back({3'd0, 13'(tag), tree[source][111:104], tree[source][103:88],
                           tree[target][111:104], tree[target][103:88]});
        want_oversize += int'(decision[1]);
      end else begin
        split_cell = decision[0] ? tree[source] : tree[target];
        children = int'(3'(split_cell[106:104] - 3'd1)) + 1;
        if (children > 1 && side.size() >= capacity) begin
          want_overflow++;
        end else begin
          want_splits++;
          side.push_back(int'(decision[0]));
          stay.push_back(decision[0] ? target : source);
          next.push_back(int'(split_cell[96:88]));
          remaining.push_back(children);
        end
      end
      if (side.size() == 0)
        break;
      top = side.size() - 1;
      target = side[top] != 0 ? stay[top] : next[top];
      source = side[top] != 0 ? next[top] : stay[top];
      next[top] = (next[top] + 1) % 512;
      remaining[top]--;
      if (remaining[top] == 0) begin
        void'(side.pop_back());
        void'(stay.pop_back());
        void'(next.pop_back());
        void'(remaining.pop_back());
      end
    end
    want_done++;
  endtask

  // node words
  function automatic logic [127:0] node(int x, int y, int z, logic [15:0] radius_code, int base,
                                        int count, logic leaf);
    return {15'd0, leaf, 8'(count), 16'(base), radius_code, 24'(z), 24'(y), 24'(x)};
  endfunction

  task automatic clear_scenario();
    first_failures = failures;
    got_cc.delete();
    got_pp.delete();
    want_cc.delete();
    want_pp.delete();
    want_tests = 0;
    want_splits = 0;
    want_oversize = 0;
    want_overflow = 0;
    want_done = 0;
    count_test = 0;
    count_cc = 0;
    count_pp = 0;
    count_split = 0;
    count_oversize = 0;
    count_overflow = 0;
    count_done = 0;
    count_repeat = 0;
    count_spill = 0;
    count_refill = 0;
    lowest_free = 256;
  endtask

  task automatic reset_walker();
    rst = 1'b1;
    fill_valid = 1'b0;
    root_valid = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic load_tree(int first, int last);
    for (int i = first; i <= last; i++) begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_index = 9'(i % 512);
      fill_data = tree[i % 512];
    end
    @(negedge clk);
    fill_valid = 1'b0;
    fill_index = 'x;
    fill_data = 'x;
    @(negedge clk);
  endtask

  // offer root pairs in order, with a random gap between offers
  task automatic run_roots(logic [31:0] roots [$], int max_gap, int timeout);
    roots_taken = 0;
    foreach (roots[i]) begin
      repeat ($urandom_range(max_gap)) @(negedge clk);
      root_valid = 1'b1;
      root_data = roots[i];
      @(posedge clk);
      while (!root_ready)
        @(posedge clk);
      roots_taken++;
      @(negedge clk);
      root_valid = 1'b0;
      root_data = 'x;
    end
    wait_idle(timeout);
  endtask

  task automatic wait_idle(int timeout);
    int cycles;
    cycles = 0;
    repeat (4) @(negedge clk);
    while (busy && cycles < timeout) begin
      @(negedge clk);
      cycles++;
    end
    if (busy)
      fail("walker still busy at the time-out");
    repeat (4) @(negedge clk);
  endtask

  function automatic bit same_cc(logic [30:0] a [$], logic [30:0] b [$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_pp(logic [63:0] a [$], logic [63:0] b [$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] !== b[i]) begin
        $display("first difference at %0d: %h, %h expected", i, b[i], a[i]);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // records are compared per tag in decision order, counts in total
  task automatic check_scenario(string name, logic [31:0] roots [$]);
    logic [30:0] cc_a [$];
    logic [30:0] cc_b [$];
    logic [63:0] pp_a [$];
    logic [63:0] pp_b [$];
    foreach (roots[r]) begin
      cc_a = want_cc.find(item) with (item[30:18] == roots[r][30:18]);
      cc_b = got_cc.find(item) with (item[30:18] == roots[r][30:18]);
      pp_a = want_pp.find(item) with (item[60:48] == roots[r][30:18]);
      pp_b = got_pp.find(item) with (item[60:48] == roots[r][30:18]);
      if (!same_cc(cc_a, cc_b))
        fail($sformatf("%s: tag %0d has %0d cc records, %0d expected, or they differ",
                       name, roots[r][30:18], cc_b.size(), cc_a.size()));
      if (!same_pp(pp_a, pp_b))
        fail($sformatf("%s: tag %0d has %0d pp records, %0d expected, or they differ",
                       name, roots[r][30:18], pp_b.size(), pp_a.size()));
    end
    if (got_cc.size() != want_cc.size() || got_pp.size() != want_pp.size())
      fail($sformatf("%s: %0d cc and %0d pp records, %0d and %0d expected", name,
                     got_cc.size(), got_pp.size(), want_cc.size(), want_pp.size()));
    if (count_test != want_tests || count_split != want_splits || count_oversize != want_oversize
        || count_overflow != want_overflow || count_done != want_done
        || count_cc != want_cc.size() || count_pp != want_pp.size())
      fail($sformatf("%s: events test %0d/%0d split %0d/%0d oversize %0d/%0d overflow %0d/%0d done %0d/%0d cc %0d/%0d pp %0d/%0d",
                     name, count_test, want_tests, count_split, want_splits, count_oversize, want_oversize,
                     count_overflow, want_overflow, count_done, want_done, count_cc, want_cc.size(),
                     count_pp, want_pp.size()));
    $display("%s %s: %0d roots, %0d tests, %0d cc, %0d pp, %0d splits, %0d oversize, %0d overflow",
             failures == first_failures ? "PASS" : "FAIL", name, roots.size(), count_test,
             got_cc.size(), got_pp.size(), count_split, count_oversize, count_overflow);
    $display("  %0d repeated tests, %0d spills, %0d refills, lowest free pool count %0d",
             count_repeat, count_spill, count_refill, lowest_free);
  endtask

  // tiny tree of a root with two leaves, every record worked out by hand
  task automatic scenario_tiny();
    logic [31:0] roots [$];
    clear_scenario();
    tree[0] = node(24'h800000, 24'h800000, 24'h800000, 16'h3800, 1, 2, 1'b0);
    tree[1] = node(24'h400000, 24'h800000, 24'h800000, 16'h2400, 100, 3, 1'b1);
    tree[2] = node(24'hC00000, 24'h800000, 24'h800000, 16'h2400, 200, 4, 1'b1);
    cfg_theta_inv2 = 16'h1000;
    cfg_p2p_threshold = 16'd12;
    load_tree(0, 2);
    roots.push_back({1'b0, 13'd5, 9'd0, 9'd0});
    // (0,0) splits the target, (1,0) the source, (1,1) is pp, (1,2) cc, (2,0) splits the source,
    // (2,1) is cc and (2,2) pp
    want_pp.push_back({3'd0, 13'd5, 8'd3, 16'd100, 8'd3, 16'd100});
    want_cc.push_back({13'd5, 9'd2, 9'd1});
    want_cc.push_back({13'd5, 9'd1, 9'd2});
    want_pp.push_back({3'd0, 13'd5, 8'd4, 16'd200, 8'd4, 16'd200});
    want_tests = 7;
    want_splits = 3;
    want_oversize = 1;
    want_done = 1;
    run_roots(roots, 0, 2000);
    check_scenario("tiny", roots);
  endtask

  // random octree-like tree from node first (wrapping at 512), returns the node count
  function automatic int build_random_tree(int first, int size, int max_depth, int leaf_percent);
    int parent [$];
    int depth [512];
    int used;
    int p;
    int children;
    int spread;
    int x;
    int y;
    int z;
    logic [4:0] exponent;
    for (int i = 0; i < 512; i++)
      tree[i] = '0;
    tree[first] = node(24'h800000, 24'h800000, 24'h800000, {1'b0, 5'd14, 10'($urandom)}, 0, 1, 1'b1);
    depth[first] = 0;
    used = 1;
    parent.push_back(first);
    while (parent.size() != 0) begin
      p = parent.pop_front();
      children = $urandom_range(8, 1);
      if (depth[p] >= max_depth || used + children > size || depth[p] > 0 && $urandom_range(99) < leaf_percent) begin
        tree[p][112] = 1'b1;
        tree[p][111:104] = 8'($urandom_range(20, 1));
        tree[p][103:88] = 16'($urandom);
        continue;
      end
      tree[p][112] = 1'b0;
      tree[p][103:88] = 16'((first + used) % 512) | (16'($urandom_range(127)) << 9);
      tree[p][111:104] = 8'(children + 8 * $urandom_range(31));
      spread = 1 << (22 - (depth[p] < 13 ? depth[p] : 13));
      for (int c = 0; c < children; c++) begin
        int index;
        index = (first + used) % 512;
        used++;
        x = int'(tree[p][23:0]) + $urandom_range(2 * spread) - spread;
        y = int'(tree[p][47:24]) + $urandom_range(2 * spread) - spread;
        z = int'(tree[p][71:48]) + $urandom_range(2 * spread) - spread;
        x = x < 0 ? 0 : (x > 24'hFFFFFF ? 24'hFFFFFF : x);
        y = y < 0 ? 0 : (y > 24'hFFFFFF ? 24'hFFFFFF : y);
        z = z < 0 ? 0 : (z > 24'hFFFFFF ? 24'hFFFFFF : z);
        exponent = 5'(14 - (depth[p] + 1 < 13 ? depth[p] + 1 : 13));
        if ($urandom_range(19) == 0)
          exponent = 5'($urandom_range(31, 16));
        tree[index] = node(x, y, z, {1'b0, exponent, 10'($urandom)}, 0, 1, 1'b1);
        depth[index] = depth[p] + 1;
        parent.push_back(index);
      end
    end
    return used;
  endfunction

  task automatic scenario_random(string name, int roots_count, int ready, int max_gap, int theta);
    logic [31:0] roots [$];
    int first;
    int size;
    clear_scenario();
    first = $urandom_range(511);
    size = build_random_tree(first, $urandom_range(300, 40), $urandom_range(8, 2), $urandom_range(40, 10));
    case (theta < 0 ? $urandom_range(3) : 4)
      0: cfg_theta_inv2 = 16'h0400;
      1: cfg_theta_inv2 = 16'h1000;
      2: cfg_theta_inv2 = 16'h2400;
      3: cfg_theta_inv2 = 16'($urandom);
      default: cfg_theta_inv2 = 16'(theta);
    endcase
    cfg_p2p_threshold = 16'($urandom_range(300));
    load_tree(first, first + size - 1);
    for (int r = 0; r < roots_count; r++) begin
      logic [8:0] target;
      logic [8:0] source;
      target = 9'((first + $urandom_range(size < 10 ? size - 1 : 9)) % 512);
      source = 9'((first + $urandom_range(size < 10 ? size - 1 : 9)) % 512);
      roots.push_back({1'b0, 13'(r * 7 + 3), source, target});
      reference_walk(int'(target), int'(source), r * 7 + 3, 1 << 30);
    end
    ready_percent = ready;
    run_roots(roots, max_gap, 2000000);
    ready_percent = 100;
    check_scenario(name, roots);
  endtask

  // chain of interior nodes, each with the next interior node first and a leaf second, all at
  // one point so that no pair is accepted and a walk from the root holds about two entries a level
  task automatic build_chain(int levels);
    int index;
    for (int i = 0; i < 512; i++)
      tree[i] = '0;
    for (int level = 0; level < levels; level++) begin
      index = level == 0 ? 0 : 2 * level - 1;
      tree[index] = node(24'h800000, 24'h800000, 24'h800000, 16'h3000, 2 * level + 1, 2, 1'b0);
      tree[2 * level + 2] = node(24'h800000, 24'h800000, 24'h800000, 16'h3000, 1000 + level, 3, 1'b1);
    end
    tree[2 * levels - 1] = node(24'h800000, 24'h800000, 24'h800000, 16'h3000, 999, 2, 1'b1);
  endtask

  task automatic scenario_chain(string name, int levels, int roots_count, int capacity, int ready);
    logic [31:0] roots [$];
    clear_scenario();
    build_chain(levels);
    cfg_theta_inv2 = 16'h1000;
    cfg_p2p_threshold = 16'd8;
    load_tree(0, 2 * levels);
    for (int r = 0; r < roots_count; r++) begin
      roots.push_back({1'b0, 13'(100 + r), 9'd0, 9'd0});
      reference_walk(0, 0, 100 + r, capacity);
    end
    ready_percent = ready;
    run_roots(roots, 0, 20000000);
    ready_percent = 100;
    check_scenario(name, roots);
  endtask

  // 73 nodes at one point, where no pair is accepted
  task automatic load_rate_tree();
    for (int i = 0; i < 512; i++)
      tree[i] = '0;
    tree[0] = node(24'h800000, 24'h800000, 24'h800000, 16'h3800, 1, 8, 1'b0);
    for (int i = 1; i <= 8; i++)
      tree[i] = node(24'h800000, 24'h800000, 24'h800000, 16'h3400, 1 + 8 * i, 8, 1'b0);
    for (int i = 9; i <= 72; i++)
      tree[i] = node(24'h800000, 24'h800000, 24'h800000, 16'h3000, i, 1, 1'b1);
    cfg_theta_inv2 = 16'h1000;
    cfg_p2p_threshold = 16'd2;
    load_tree(0, 72);
  endtask

  // issue rate while every context holds a long walk
  task automatic scenario_rate();
    logic [31:0] roots [$];
    int window;
    int issued;
    clear_scenario();
    load_rate_tree();
    for (int r = 0; r < NUM_CONTEXTS; r++) begin
      roots.push_back({1'b0, 13'(500 + r), 9'(r % 9), 9'd0});
      reference_walk(0, r % 9, 500 + r, 1 << 30);
    end
    roots_taken = 0;
    // no test is repeated in these walks, so ev_test counts the issue slots that are taken
    // between the last root pair and the end of the first walk
    fork
      run_roots(roots, 0, 2000000);
      begin
        wait (roots_taken == NUM_CONTEXTS);
        repeat (30) @(posedge clk);
        window = 0;
        issued = 0;
        while (count_done == 0 && window < 20000) begin
          @(posedge clk);
          window++;
          issued += int'(ev_test);
        end
        $display("rate: %0d tests in %0d cycles with %0d contexts active", issued, window, NUM_CONTEXTS);
        if (NUM_CONTEXTS >= 11 && issued != window)
          fail("the walker missed an issue slot with every context active");
        if (NUM_CONTEXTS < 11 && issued * 11 < (window - 11) * NUM_CONTEXTS)
          fail("the walker issued less than one pair per context every eleven cycles");
      end
    join
    check_scenario("rate", roots);
  endtask

  // walks of several hundred cycles, from the root against each interior node
  task automatic long_roots(ref logic [31:0] roots [$], input int count, input int first_tag);
    for (int r = 0; r < count; r++) begin
      roots.push_back({1'b0, 13'(first_tag + r), 9'(r % 8 + 1), 9'd0});
      reference_walk(0, r % 8 + 1, first_tag + r, 1 << 30);
    end
  endtask

  function automatic int walks_held();
    if (PROBES)
      return $countones(dut.u_context_table.active);
    return walks_open;
  endfunction

  task automatic wait_accepted(string name, int count, int timeout);
    int cycles;
    cycles = 0;
    while (roots_accepted < count && cycles < timeout) begin
      @(negedge clk);
      cycles++;
    end
    if (roots_accepted < count)
      fail($sformatf("%s: %0d of %0d root pairs taken after %0d cycles", name, roots_accepted,
                     count, cycles));
  endtask

  // dispatcher offers with one context free: root_ready stays high until the last context is
  // taken, and the offer lands at once
  task automatic scenario_dispatch_one_free();
    logic [31:0] roots [$];
    int cycles;
    clear_scenario();
    load_rate_tree();
    long_roots(roots, NUM_CONTEXTS, 600);
    roots_accepted = 0;
    for (int r = 0; r < NUM_CONTEXTS - 1; r++)
      dispatch_queue.push_back(roots[r]);
    dispatch_on = 1'b1;
    wait_accepted("dispatch_one_free", NUM_CONTEXTS - 1, 200);

    // one context free and nothing offered
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < 20; cycle++) begin
      if (!root_ready)
        fail($sformatf("dispatch_one_free: root_ready low in cycle %0d with one context free", cycle));
      @(negedge clk);
    end
    if (walks_held() != NUM_CONTEXTS - 1)
      fail($sformatf("dispatch_one_free: %0d walks held, %0d expected", walks_held(), NUM_CONTEXTS - 1));

    // the last pair, offered from the dispatcher's register
    dispatch_queue.push_back(roots[NUM_CONTEXTS - 1]);
    cycles = 0;
    while (roots_accepted < NUM_CONTEXTS && cycles < 50) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > 2)
      fail($sformatf("dispatch_one_free: the last pair was taken %0d cycles after it was queued, 2 expected",
                     cycles));

    // every context held
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < 20; cycle++) begin
      if (root_ready)
        fail($sformatf("dispatch_one_free: root_ready high in cycle %0d with every context held", cycle));
      @(negedge clk);
    end
    if (walks_held() != NUM_CONTEXTS)
      fail($sformatf("dispatch_one_free: %0d walks held, %0d expected", walks_held(), NUM_CONTEXTS));
    if (count_done != 0)
      fail("dispatch_one_free: a walk ended before the checks, so they are void");
    wait_idle(2000000);
    dispatch_on = 1'b0;
    check_scenario("dispatch_one_free", roots);
  endtask

  // dispatcher offers back to back: the walker takes exactly NUM_CONTEXTS pairs while no walk
  // has ended, and the next offer waits
  task automatic scenario_every_context();
    logic [31:0] roots [$];
    clear_scenario();
    load_rate_tree();
    long_roots(roots, NUM_CONTEXTS + 2, 700);
    roots_accepted = 0;
    dispatch_queue = roots;
    dispatch_on = 1'b1;
    wait_accepted("every_context", NUM_CONTEXTS, 200);
    repeat (30) @(negedge clk);
    if (count_done != 0)
      fail("every_context: a walk ended before the checks, so they are void");
    if (roots_accepted != NUM_CONTEXTS || walks_held() != NUM_CONTEXTS)
      fail($sformatf("every_context: %0d pairs taken and %0d walks held, %0d expected", roots_accepted,
                     walks_held(), NUM_CONTEXTS));
    if (root_ready || !root_valid)
      fail("every_context: the next offer is not waiting on a low root_ready");
    wait_accepted("every_context", NUM_CONTEXTS + 2, 2000000);
    wait_idle(2000000);
    dispatch_on = 1'b0;
    check_scenario("every_context", roots);
  endtask

  initial begin
    int random_runs;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    failures = 0;
    dispatch_on = 1'b0;
    roots_accepted = 0;
    ready_percent = 100;
    cc_stall = 0;
    pp_stall = 0;
    cfg_theta_inv2 = 16'h1000;
    cfg_p2p_threshold = 16'd64;
    if (!$value$plusargs("random_runs=%d", random_runs))
      random_runs = 6;
    reset_walker();
    scenario_tiny();
    scenario_rate();
    scenario_dispatch_one_free();
    scenario_every_context();
    for (int run = 0; run < random_runs; run++)
      scenario_random($sformatf("random_%0d", run), $urandom_range(40, 1), 100, 3, -1);
    for (int run = 0; run < 2; run++)
      scenario_random($sformatf("backpressure_%0d", run), 30, 30, 0, -1);
    for (int run = 0; run < 2; run++)
      scenario_random($sformatf("backpressure_cc_%0d", run), 30, 50, 0, 16'h0200);
    scenario_chain("deep", 20, 16, 1 << 30, 100);
    scenario_chain("deep_backpressure", 12, 14, 1 << 30, 20);
    reset_walker();
    scenario_chain("overflow", 140, 1, 258, 100);
    if (failures == 0)
      $display("ALL PASS");
    else
      $error("%0d failures", failures);
    $finish;
  end

endmodule
