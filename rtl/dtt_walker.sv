module dtt_walker #(
  parameter int NUM_CONTEXTS = dtt_pkg::NUM_CONTEXTS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         fill_valid,
  input  logic [8:0]   fill_index,
  input  logic [127:0] fill_data,
  input  logic         root_valid,
  input  logic [31:0]  root_data,
  output logic         root_ready,
  input  logic [15:0]  cfg_theta_inv2,
  input  logic [15:0]  cfg_p2p_threshold,
  output logic         busy,
  output logic         ev_test,
  output logic         ev_cc,
  output logic         ev_pp,
  output logic         ev_split,
  output logic         ev_oversize,
  output logic         ev_overflow,
  output logic         ev_done,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic         cc_valid,
  output logic [30:0]  cc_data,
  input  logic         cc_ready,
  output logic         pp_valid,
  output logic [63:0]  pp_data,
  input  logic         pp_ready
);

  // the flow stitches the scan chains
  logic [19:0] unused_pins;

  assign scan_out = '0;
  assign unused_pins = {scan_in, root_data[31], fill_data[127:113]};

  // pin registers
  logic        reset;
  logic        root_taken;
  logic [30:0] root_pair;
  logic [15:0] theta_pin;
  logic [15:0] threshold_pin;
  logic        root_clk;

  always_ff @(posedge clk) begin
    reset <= rst;
    theta_pin <= cfg_theta_inv2;
    threshold_pin <= cfg_p2p_threshold;
  end

  always_ff @(posedge clk) begin
    if (reset)
      root_taken <= 1'b0;
    else
      root_taken <= root_valid && root_ready;
  end

  dtt_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_ready),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_pair <= root_data[30:0];
  end

  // configuration, taken while no walk is held
  logic [NUM_CONTEXTS-1:0] active;
  logic [NUM_CONTEXTS-1:0] active_next;
  logic                    config_load;
  logic                    config_clk;
  logic [15:0]             theta;
  logic [15:0]             threshold;

  assign config_load = !(|active) && !root_taken;

  dtt_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    theta <= theta_pin;
    threshold <= threshold_pin;
  end

  // stage i
  logic       issue_enable;
  logic       issue_valid;
  logic [3:0] issue_context;
  logic       issue_repeat;
  logic [8:0] issue_target;
  logic [8:0] issue_source;
  logic       fill_pending;
  logic       cc_space;
  logic       pp_space;

  assign issue_enable = cc_space && pp_space && !fill_pending;

  // stage m
  logic         valid_m;
  logic [3:0]   context_m;
  logic         repeat_m;
  logic [3:0]   context_s;
  logic         repeat_s;
  logic         valid_s;
  logic [112:0] target_node;
  logic [112:0] source_node;

  dtt_node_store u_node_store (
    .clk          (clk),
    .rst          (reset),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_index   (fill_index),
    .fill_data    (fill_data[112:0]),
    .fill_pending (fill_pending),
    .read_valid   (issue_valid),
    .read_target  (issue_target),
    .read_source  (issue_source),
    .target_node  (target_node),
    .source_node  (source_node)
  );

  always_ff @(posedge clk) begin
    context_m <= issue_context;
    repeat_m <= issue_repeat;
    context_s <= context_m;
    repeat_s <= repeat_m;
  end

  // pair test, stages s to c
  localparam int SIDE_WIDTH = 53;

  logic [4:0]            test_stages;
  logic [SIDE_WIDTH-1:0] side_in;
  logic [SIDE_WIDTH-1:0] side_out;
  logic                  accept;
  logic                  both_leaf;
  logic                  oversize;
  logic                  split_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_m <= 1'b0;
      valid_s <= 1'b0;
      test_stages <= '0;
    end else begin
      valid_m <= issue_valid;
      valid_s <= valid_m;
      test_stages <= {test_stages[3:0], valid_s};
    end
  end

  assign side_in = {repeat_s, context_s, source_node[111:88], target_node[111:88]};

  dtt_pair_test #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_pair_test (
    .clk           (clk),
    .target_node   ({15'd0, target_node}),
    .source_node   ({15'd0, source_node}),
    .theta_inv2    (theta),
    .p2p_threshold (threshold),
    .side_in       (side_in),
    .side_out      (side_out),
    .accept        (accept),
    .both_leaf     (both_leaf),
    .oversize      (oversize),
    .split_source  (split_source)
  );

  // decision fields for the context table
  logic        test_valid;
  logic        test_repeat;
  logic [3:0]  test_context;
  logic [23:0] test_source_cell;
  logic [23:0] test_target_cell;
  logic [8:0]  test_child;
  logic [2:0]  test_count;
  logic        test_split;

  assign test_valid = test_stages[4];
  assign {test_repeat, test_context, test_source_cell, test_target_cell} = side_out;
  assign test_child = split_source ? test_source_cell[8:0] : test_target_cell[8:0];
  assign test_count = split_source ? test_source_cell[18:16] : test_target_cell[18:16];
  assign test_split = !accept && !both_leaf;

  // context table, stack and pool, stages d to e
  logic        pool_slot_valid;
  logic [7:0]  pool_slot;
  logic        pool_above_reserve;
  logic        pool_empty;
  logic        pool_admit;
  logic        spill;
  logic [29:0] spill_word;
  logic        refill;
  logic [7:0]  refill_address;
  logic [29:0] refill_word;
  logic [12:0] record_tag;
  logic [8:0]  record_target;
  logic [8:0]  record_source;
  logic        split_event;
  logic        overflow_event;
  logic        done_event;

  dtt_context_table #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_context_table (
    .clk                (clk),
    .rst                (reset),
    .scan_en            (scan_en),
    .root_valid         (root_taken),
    .root_pair          (root_pair),
    .active             (active),
    .active_next        (active_next),
    .issue_enable       (issue_enable),
    .issue_valid        (issue_valid),
    .issue_context      (issue_context),
    .issue_repeat       (issue_repeat),
    .issue_target       (issue_target),
    .issue_source       (issue_source),
    .test_valid         (test_valid),
    .test_context       (test_context),
    .test_split         (test_split),
    .test_split_source  (split_source),
    .test_child         (test_child),
    .test_more          (test_count - 3'd1),
    .pool_slot_valid    (pool_slot_valid),
    .pool_slot          (pool_slot),
    .pool_above_reserve (pool_above_reserve),
    .pool_empty         (pool_empty),
    .spill              (spill),
    .spill_word         (spill_word),
    .refill             (refill),
    .refill_address     (refill_address),
    .refill_word        (refill_word),
    .record_tag         (record_tag),
    .record_target      (record_target),
    .record_source      (record_source),
    .split_event        (split_event),
    .overflow_event     (overflow_event),
    .done_event         (done_event)
  );

  dtt_pair_stack u_pair_stack (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .spill          (spill),
    .spill_word     (spill_word),
    .refill         (refill),
    .refill_address (refill_address),
    .slot_valid     (pool_slot_valid),
    .slot           (pool_slot),
    .above_reserve  (pool_above_reserve),
    .empty          (pool_empty),
    .admit          (pool_admit),
    .refill_word    (refill_word)
  );

  // decision register, queue copy
  logic        d_valid;
  logic        d_repeat;
  logic        d_cc;
  logic        d_pp;
  logic        d_oversize;
  logic [47:0] d_cells;

  always_ff @(posedge clk) begin
    if (reset)
      d_valid <= 1'b0;
    else
      d_valid <= test_valid;
  end

  logic        decision_clk;

  dtt_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (test_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    d_repeat <= test_repeat;
    d_cc <= accept;
    d_pp <= !accept && both_leaf;
    d_oversize <= !accept && both_leaf && oversize;
    d_cells <= {test_source_cell, test_target_cell};
  end

  // records in stage p
  logic        p_valid;
  logic        p_cc;
  logic        p_pp;
  logic        p_oversize;
  logic [30:0] p_cc_record;
  logic [60:0] p_pp_record;
  logic        record_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
      p_cc <= 1'b0;
      p_pp <= 1'b0;
    end else begin
      p_valid <= d_valid;
      p_cc <= d_valid && d_cc;
      p_pp <= d_valid && d_pp;
    end
  end

  dtt_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    p_oversize <= d_oversize;
    p_cc_record <= {record_tag, record_source, record_target};
    p_pp_record <= {record_tag, d_cells};
  end

  // queues and output registers
  logic [4:0]  cc_count;
  logic [4:0]  pp_count;
  logic [60:0] pp_record;

  dtt_record_queue #(
    .WIDTH (31)
  ) u_cc_queue (
    .clk       (clk),
    .rst       (reset),
    .scan_en   (scan_en),
    .push      (p_cc),
    .push_data (p_cc_record),
    .count     (cc_count),
    .out_valid (cc_valid),
    .out_data  (cc_data),
    .out_ready (cc_ready)
  );

  dtt_record_queue #(
    .WIDTH (61)
  ) u_pp_queue (
    .clk       (clk),
    .rst       (reset),
    .scan_en   (scan_en),
    .push      (p_pp),
    .push_data (p_pp_record),
    .count     (pp_count),
    .out_valid (pp_valid),
    .out_data  (pp_record),
    .out_ready (pp_ready)
  );

  assign pp_data = {3'b000, pp_record};

  // queue room for every pair in flight
  // the room flags assume an issue in the cycle that computes them, to keep the arbiter off
  // their path
  logic [3:0] in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
      cc_space <= 1'b0;
      pp_space <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(valid_m) - 4'(p_valid);
      cc_space <= 5'(cc_count) + 5'(in_flight) + 5'(valid_m) <= 5'd14;
      pp_space <= 5'(pp_count) + 5'(in_flight) + 5'(valid_m) <= 5'd14;
    end
  end

  // root ready
  // a pair in the input register already holds its context in active_next, and a pair taken in
  // this cycle is given one only in the next, so it is counted here
  logic [4:0] idle_next;

  always_comb begin
    idle_next = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++)
      idle_next = idle_next + 5'(!active_next[c]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      root_ready <= 1'b0;
    else
      root_ready <= pool_admit && idle_next > 5'(root_valid && root_ready);
  end

  // busy and events at the pins
  // busy counts a root pair taken in this cycle, so that it is high while the pair is in the
  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      ev_test <= 1'b0;
      ev_cc <= 1'b0;
      ev_pp <= 1'b0;
      ev_split <= 1'b0;
      ev_oversize <= 1'b0;
      ev_overflow <= 1'b0;
      ev_done <= 1'b0;
    end else begin
      busy <= root_valid && root_ready || root_taken || |active || cc_count != 0 || pp_count != 0
              || cc_valid || pp_valid;
      ev_test <= d_valid && !d_repeat;
      ev_cc <= p_cc;
      ev_pp <= p_pp;
      ev_split <= split_event;
      ev_oversize <= p_pp && p_oversize;
      ev_overflow <= overflow_event;
      ev_done <= done_event;
    end
  end

endmodule
