module dtt_context_table #(
  parameter int NUM_CONTEXTS = 12
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    root_valid,
  input  logic [30:0]             root_pair,
  output logic [NUM_CONTEXTS-1:0] active,
  output logic [NUM_CONTEXTS-1:0] active_next,

  input  logic                    issue_enable,
  output logic                    issue_valid,
  output logic [3:0]              issue_context,
  output logic                    issue_repeat,
  output logic [8:0]              issue_target,
  output logic [8:0]              issue_source,

  input  logic                    test_valid,
  input  logic [3:0]              test_context,
  input  logic                    test_split,
  input  logic                    test_split_source,
  input  logic [8:0]              test_child,
  input  logic [2:0]              test_more,

  input  logic                    pool_slot_valid,
  input  logic [7:0]              pool_slot,
  input  logic                    pool_above_reserve,
  input  logic                    pool_empty,
  output logic                    spill,
  output logic [29:0]             spill_word,
  output logic                    refill,
  output logic [7:0]              refill_address,
  input  logic [29:0]             refill_word,

  output logic [12:0]             record_tag,
  output logic [8:0]              record_target,
  output logic [8:0]              record_source,
  output logic                    split_event,
  output logic                    overflow_event,
  output logic                    done_event
);

  localparam int N = NUM_CONTEXTS;

  // decision register, with the control bits copied for each context, a second select for the
  // record and stack multiplexers, and the state of the decided context for the stack access
  logic [N-1:0] d_select;
  logic [N-1:0] d_pick;
  logic [N-1:0] d_split;
  logic [N-1:0] d_push;
  logic [N-1:0] d_needs_pool;
  logic [N-1:0] d_split_source;
  logic [N-1:0] d_holder;
  logic [8:0]   d_child;
  logic [8:0]   d_child_next;
  logic [2:0]   d_left;
  logic         d_valid;
  logic         d_any_split;
  logic         d_any_needs_pool;
  logic         d_any_holder;
  logic         d_top_valid;
  logic         d_top_last;
  logic         d_pool_used;
  logic [N-1:0] holder;
  logic [N-1:0] second_valid;
  logic [N-1:0] top_valid;
  logic [N-1:0] top_last;
  logic [N-1:0] pool_used;
  logic         test_holder;
  logic         test_second_valid;
  logic         test_top_valid;
  logic         test_top_last;
  logic         test_pool_used;

  always_comb begin
    test_holder = 1'b0;
    test_second_valid = 1'b0;
    test_top_valid = 1'b0;
    test_top_last = 1'b0;
    test_pool_used = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (test_context == 4'(c)) begin
        test_holder = holder[c];
        test_second_valid = second_valid[c];
        test_top_valid = top_valid[c];
        test_top_last = top_last[c];
        test_pool_used = pool_used[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= test_valid;
    for (int c = 0; c < N; c++) begin
      if (rst) begin
        d_select[c] <= 1'b0;
        d_pick[c] <= 1'b0;
      end else begin
        d_select[c] <= test_valid && test_context == 4'(c);
        d_pick[c] <= test_valid && test_context == 4'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    d_split <= {N{test_split}};
    d_push <= {N{test_split && test_more != 0}};
    d_needs_pool <= {N{test_split && test_more != 0}} & second_valid;
    d_split_source <= {N{test_split_source}};
    d_holder <= {N{test_holder}};
    d_any_split <= test_split;
    d_any_needs_pool <= test_split && test_more != 0 && test_second_valid;
    d_any_holder <= test_holder;
    d_top_valid <= test_top_valid;
    d_top_last <= test_top_last;
    d_pool_used <= test_pool_used;
    d_child <= test_child;
    d_child_next <= test_child + 9'd1;
    d_left <= test_more - 3'd1;
  end

  // stages p and e
  logic [N-1:0] p_select;
  logic         p_done;
  logic         p_refill;
  logic [N-1:0] e_select;
  logic         e_done;
  logic         e_refill;
  logic [N-1:0] u_done;
  logic [N-1:0] u_refill;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_select <= '0;
      e_select <= '0;
    end else begin
      p_select <= d_select;
      e_select <= p_select;
    end
  end

  always_ff @(posedge clk) begin
    p_done <= |u_done;
    p_refill <= |u_refill;
    e_done <= p_done;
    e_refill <= p_refill;
  end

  // context state
  logic [N-1:0] ready;
  logic [N-1:0] blocked;
  logic [N-1:0] waiting;
  logic [8:0]   pair_target [N];
  logic [8:0]   pair_source [N];
  logic [12:0]  tag [N];
  logic [21:0]  second [N];
  logic [7:0]   head [N];

  // root allocation to the lowest free context, chosen a cycle ahead
  logic [N-1:0] allocate;
  logic [N-1:0] free_next;
  logic [N-1:0] first_free;

  assign allocate = root_valid ? first_free : '0;
  assign free_next = ~active & ~allocate;

  logic [N-1:0] free_first;
  logic [N-1:0] unused_free_above;

  dtt_first_one #(
    .WIDTH (N)
  ) u_free_first (
    .bits  (free_next),
    .first (free_first),
    .above (unused_free_above)
  );

  always_ff @(posedge clk) begin
    if (rst)
      first_free <= {{(N - 1){1'b0}}, 1'b1};
    else
      first_free <= free_first;
  end

  // issue
  logic [N-1:0] request;
  logic [N-1:0] grant;

  // a kept pair waits for free entries or the reserve
  // stage u checks the pool again, so this flag may lag by a cycle
  always_ff @(posedge clk) begin
    blocked <= waiting & ~holder & {N{~pool_above_reserve}};
  end

  assign request = ready & ~blocked;

  dtt_issue_arbiter #(
    .WIDTH (N)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .enable  (issue_enable),
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    issue_valid = |grant;
    issue_context = '0;
    issue_repeat = |(grant & waiting);
    issue_target = '0;
    issue_source = '0;
    for (int c = 0; c < N; c++) begin
      if (grant[c]) begin
        issue_context = issue_context | 4'(c);
        issue_target = issue_target | pair_target[c];
        issue_source = issue_source | pair_source[c];
      end
    end
  end

  // reserve passes to the next active context in index order
  logic         holder_live;
  logic [N-1:0] holder_above;
  logic [N-1:0] upper_first;
  logic [N-1:0] active_first;
  logic [N-1:0] unused_holder_first;
  logic [N-1:0] unused_upper_above;
  logic [N-1:0] unused_active_above;
  logic [N-1:0] next_holder;

  assign holder_live = |(holder & active);

  dtt_first_one #(
    .WIDTH (N)
  ) u_holder_above (
    .bits  (holder),
    .first (unused_holder_first),
    .above (holder_above)
  );

  dtt_first_one #(
    .WIDTH (N)
  ) u_upper_first (
    .bits  (active & holder_above),
    .first (upper_first),
    .above (unused_upper_above)
  );

  dtt_first_one #(
    .WIDTH (N)
  ) u_active_first (
    .bits  (active),
    .first (active_first),
    .above (unused_active_above)
  );

  assign next_holder = (|upper_first) ? upper_first : active_first;

  always_ff @(posedge clk) begin
    if (rst)
      holder <= {1'b1, {(N - 1){1'b0}}};
    else if (!holder_live && |active)
      holder <= next_holder;
  end

  // stage u per context
  logic [N-1:0] u_descend;
  logic [N-1:0] u_overflow;
  logic [N-1:0] u_spill;

  for (genvar c = 0; c < N; c++) begin : g_context
    logic        pool_open;
    logic        hold_pair;
    logic        pop;
    logic        take_top;
    logic        remove;
    logic        push;
    logic        refill_landing;
    logic        spill_side;
    logic        pair_load;
    logic        pair_clk;
    logic        tag_clk;
    logic        top_load;
    logic        top_clk;
    logic        second_load;
    logic        second_clk;
    logic [8:0]  target;
    logic [8:0]  source;
    logic [12:0] root_tag;
    logic        kept;
    logic        top_side;
    logic [8:0]  top_stay;
    logic [8:0]  top_next;
    logic [2:0]  top_left;
    logic        last_entry;
    logic [21:0] second_entry;
    logic [7:0]  pool_head;
    logic [8:0]  depth;

    assign pair_target[c] = target;
    assign pair_source[c] = source;
    assign tag[c] = root_tag;
    assign waiting[c] = kept;
    assign second[c] = second_entry;
    assign head[c] = pool_head;
    assign top_last[c] = last_entry;

    // a push into the pool, allowed above the reserve or to its holder
    // the holder flag is taken in stage d so that it agrees with the stack access, and a context
    // that becomes the holder in that cycle keeps its pair once more
    assign pool_open = pool_slot_valid && (d_holder[c] || pool_above_reserve);
    assign u_overflow[c] = d_select[c] && d_needs_pool[c] && d_holder[c] && pool_empty;
    assign hold_pair = d_needs_pool[c] && !pool_open && !(d_holder[c] && pool_empty);
    assign u_descend[c] = d_select[c] && d_split[c] && !hold_pair && !u_overflow[c];
    assign u_spill[c] = u_descend[c] && d_needs_pool[c];
    assign push = u_descend[c] && d_push[c];

    // otherwise the next pair comes from the top entry
    assign pop = d_select[c] && (!d_split[c] || u_overflow[c]);
    assign take_top = pop && top_valid[c];
    assign remove = take_top && top_last[c];
    assign u_done[c] = pop && !top_valid[c];
    assign u_refill[c] = remove && pool_used[c];
    assign refill_landing = e_select[c] && e_refill;

    // control bits
    assign active_next[c] = allocate[c] || active[c] && !(e_select[c] && e_done);

    always_ff @(posedge clk) begin
      if (rst) begin
        active[c] <= 1'b0;
        ready[c] <= 1'b0;
      end else begin
        active[c] <= active_next[c];
        if (allocate[c] || e_select[c] && !e_done)
          ready[c] <= 1'b1;
        else if (grant[c])
          ready[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || allocate[c])
        kept <= 1'b0;
      else if (d_select[c])
        kept <= hold_pair;
    end

    always_ff @(posedge clk) begin
      if (allocate[c]) begin
        top_valid[c] <= 1'b0;
        second_valid[c] <= 1'b0;
      end else if (push) begin
        top_valid[c] <= 1'b1;
        second_valid[c] <= top_valid[c];
      end else if (remove) begin
        top_valid[c] <= second_valid[c];
        second_valid[c] <= 1'b0;
      end else if (refill_landing) begin
        second_valid[c] <= 1'b1;
      end
    end

    // pair and tag
    // a load other than an allocation takes the child after a split and the top entry
    // otherwise, because a kept pair loads nothing
    assign pair_load = allocate[c] || u_descend[c] || take_top;

    dtt_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_load),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (allocate[c]) begin
        target <= root_pair[8:0];
        source <= root_pair[17:9];
      end else if (d_split[c] && !u_overflow[c]) begin
        target <= d_split_source[c] ? target : d_child;
        source <= d_split_source[c] ? d_child : source;
      end else begin
        target <= top_side ? top_stay : top_next;
        source <= top_side ? top_next : top_stay;
      end
    end

    dtt_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate[c]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      root_tag <= root_pair[30:18];
    end

    // top entry
    assign top_load = push || take_top;

    dtt_clock_gate u_top_gate (
      .clk         (clk),
      .enable      (top_load),
      .test_enable (scan_en),
      .gated_clk   (top_clk)
    );

    always_ff @(posedge top_clk) begin
      if (d_split[c] && !u_overflow[c]) begin
        top_side <= d_split_source[c];
        top_stay <= d_split_source[c] ? target : source;
        top_next <= d_child_next;
        top_left <= d_left;
        last_entry <= d_left == 0;
      end else if (last_entry) begin
        {top_side, top_stay, top_next, top_left} <= second_entry;
        last_entry <= second_entry[2:0] == 0;
      end else begin
        top_next <= top_next + 9'd1;
        top_left <= top_left - 3'd1;
        last_entry <= top_left == 1;
      end
    end

    // second entry, from a push or a refill
    assign second_load = push || refill_landing;

    dtt_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      if (e_select[c])
        second_entry <= refill_word[21:0];
      else
        second_entry <= {top_side, top_stay, top_next, top_left};
    end

    // entries of this context in the pool
    assign spill_side = d_needs_pool[c] && !(d_holder[c] && pool_empty);

    always_ff @(posedge clk) begin
      if (allocate[c] || u_spill[c] || u_refill[c]) begin
        depth <= allocate[c] ? 9'd0 : spill_side ? depth + 9'd1 : depth - 9'd1;
        pool_used[c] <= !allocate[c] && (spill_side || depth != 1);
      end
    end

    always_ff @(posedge clk) begin
      if (u_spill[c] || refill_landing)
        pool_head <= e_select[c] ? refill_word[29:22] : pool_slot;
    end
  end

  // stack access of the decision, from the state of its context as it was in stage d
  logic any_overflow;

  assign any_overflow = d_any_needs_pool && d_any_holder && pool_empty;
  assign spill = d_valid && d_any_needs_pool && !any_overflow && pool_slot_valid
                 && (d_any_holder || pool_above_reserve);
  assign refill = d_valid && (!d_any_split || any_overflow) && d_top_valid && d_top_last && d_pool_used;

  // records of the decision
  always_comb begin
    spill_word = '0;
    refill_address = '0;
    record_tag = '0;
    record_target = '0;
    record_source = '0;
    for (int c = 0; c < N; c++) begin
      if (d_pick[c]) begin
        spill_word = spill_word | {head[c], second[c]};
        refill_address = refill_address | head[c];
        record_tag = record_tag | tag[c];
        record_target = record_target | pair_target[c];
        record_source = record_source | pair_source[c];
      end
    end
  end

  assign split_event = |u_descend;
  assign overflow_event = |u_overflow;
  assign done_event = |u_done;

endmodule
