module context_table_checks #(
  parameter int N = 12
) (
  input logic         clk,
  input logic         rst,
  input logic         root_valid,
  input logic [N-1:0] active,
  input logic [N-1:0] ready,
  input logic [N-1:0] first_free,
  input logic [N-1:0] grant,
  input logic [N-1:0] d_select,
  input logic [N-1:0] p_select,
  input logic [N-1:0] e_select,
  input logic         p_refill,
  input logic         e_refill,
  input logic [N-1:0] top_valid,
  input logic [N-1:0] second_valid,
  input logic [N-1:0] pool_used,
  input logic [N-1:0] u_spill,
  input logic [N-1:0] u_refill,
  input logic         spill,
  input logic         refill
);

  // the checks wait for the first reset cycle, because a unit may start from any state and its
  // rst is itself a register
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // one pair in flight, and none while a refill is outstanding
  for (genvar c = 0; c < N; c++) begin : g_check
    logic refill_outstanding;

    assign refill_outstanding = p_select[c] && p_refill || e_select[c] && e_refill;

    assert property (@(posedge clk) disable iff (rst || !reset_seen)
                     !grant[c] || active[c] && ready[c])
      else $error("context %0d issued with a pair in flight", c);
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
                     !(p_select[c] || e_select[c]) || !ready[c])
      else $error("context %0d ready with a pair in flight", c);
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
                     !grant[c] || !refill_outstanding)
      else $error("context %0d issued while waiting for a refill", c);
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
                     !d_select[c] || active[c] && !ready[c])
      else $error("decision for context %0d that has no pair in flight", c);
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
                     !active[c] || !pool_used[c] || refill_outstanding
                     || top_valid[c] && second_valid[c])
      else $error("context %0d has pool entries under an empty flop entry", c);

    // the depth counter is local to the context, so it is reached through the bound scope
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
                     !active[c] || pool_used[c] == (dtt_context_table.g_context[c].depth != 0))
      else $error("context %0d pool flag and depth disagree", c);
  end

  // stack access and allocation
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   spill == |u_spill && refill == |u_refill)
    else $error("stack access disagrees with the decided context");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   !root_valid || |(first_free & ~active))
    else $error("root pair taken with no free context");

endmodule

module pair_stack_checks (
  input logic         clk,
  input logic         rst,
  input logic         spill,
  input logic         slot_valid,
  input logic [255:0] free_map,
  input logic [1:0]   slot_count,
  input logic [8:0]   free_count
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !spill || slot_valid)
    else $error("spill with no free pool entry");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   $countones(free_map) + 32'(slot_count) == 32'(free_count))
    else $error("free bitmap and free count disagree");

endmodule

module record_queue_checks (
  input logic       clk,
  input logic       rst,
  input logic       push,
  input logic [4:0] count
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !push || count < 5'd16)
    else $error("record pushed into a full queue");

endmodule

module node_store_checks (
  input logic clk,
  input logic rst,
  input logic fill_pending,
  input logic read_valid
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // a fill write and a read never share a cycle
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(fill_pending && read_valid))
    else $error("node read issued while a fill write is pending");

endmodule
