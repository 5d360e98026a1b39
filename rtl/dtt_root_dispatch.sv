module dtt_root_dispatch #(
  parameter int NUM_CONTEXTS = dtt_pkg::NUM_CONTEXTS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             root_valid,
  input  logic             root_last,
  input  logic [30:0]      root_data,
  output logic             root_ready,
  input  logic             roots_allowed,
  input  logic             dispatch_enable,
  input  logic             run_start,
  input  logic [3:0]       done_count,
  output logic             root_waiting,
  output logic             batch_dispatched,
  output logic             roots_outstanding,
  input  logic [7:0]       walker_root_ready,
  output logic [7:0]       walker_root_valid,
  output logic [7:0][30:0] walker_root_data
);

  localparam int OUTSTANDING_BITS = $clog2(8 * (NUM_CONTEXTS + 1) + 1);

  // input register at the pins
  logic        accept;
  logic        input_valid;
  logic [31:0] input_pair;
  logic        input_clk;
  logic        root_open;

  // the core reset is asserted asynchronously with rst_n, so root_ready falls with it and no
  // pair is taken at a clk edge at which rst_n is low
  assign root_ready = root_open && rst_n;
  assign accept = root_valid && root_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
  end

  dtt_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_pair <= {root_last, root_data};
  end

  // root buffer of two, which the input register moves into every cycle, so root_ready
  // leaves room for the pair in the input register and one more
  logic        buffer_valid;
  logic [31:0] buffer_head;
  logic        buffer_room;
  logic        pop;

  dtt_record_fifo #(
    .WIDTH (32),
    .DEPTH (2)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (input_valid),
    .push_data  (input_pair),
    .pop        (pop),
    .head_valid (buffer_valid),
    .head_data  (buffer_head),
    .not_full   (buffer_room)
  );

  logic [1:0] held;
  logic [1:0] held_next;

  assign held_next = held + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      root_open <= 1'b0;
    end else begin
      held <= held_next;
      root_open <= roots_allowed && held_next <= 2'd1;
    end
  end

  assign root_waiting = held != '0;

  // round-robin offer to a walker whose root_ready was high and whose buffer has room, chosen
  // among all walkers in every cycle, since a walker with one free context raises root_ready
  // only every other cycle
  logic [7:0] ready_seen;
  logic [7:0] credit;
  logic [7:0] candidate;
  logic [7:0] grant;
  logic [2:0] last_grant;
  logic       offer;
  logic [7:0] offer_valid;
  logic [7:0] freed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_seen <= '0;
    else
      ready_seen <= walker_root_ready;
  end

  assign candidate = ready_seen & credit;
  assign offer = dispatch_enable && !batch_dispatched && buffer_valid && candidate != '0;
  assign pop = offer;

  always_comb begin
    logic [2:0] index;
    logic       found;

    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      index = last_grant + 3'(step);
      if (!found && candidate[index]) begin
        grant[index] = offer;
        found = 1'b1;
      end
    end
  end

  // one credit for each walker's buffer, back two cycles after the walker takes the pair, when
  // the ready seen here already counts that take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'd7;
      offer_valid <= '0;
      credit <= '1;
    end else begin
      for (int w = 0; w < 8; w++)
        if (grant[w])
          last_grant <= 3'(w);
      offer_valid <= grant;
      credit <= (credit & ~grant) | freed;
    end
  end

  // offer registers beside the dispatcher
  logic [7:0][30:0] offer_pair;

  for (genvar w = 0; w < 8; w++) begin : g_offer
    logic        offer_clk;
    logic [30:0] pair;

    dtt_clock_gate u_offer_gate (
      .clk         (clk),
      .enable      (grant[w]),
      .test_enable (scan_en),
      .gated_clk   (offer_clk)
    );

    always_ff @(posedge offer_clk) begin
      pair <= buffer_head[30:0];
    end

    assign offer_pair[w] = pair;
  end

  // buffer of one beside each walker, popped by that walker's root_ready
  for (genvar w = 0; w < 8; w++) begin : g_side
    logic        occupied;
    logic        took;
    logic        side_clk;
    logic [30:0] pair;

    dtt_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (offer_valid[w]),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      pair <= offer_pair[w];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied <= 1'b0;
        took <= 1'b0;
      end else begin
        occupied <= offer_valid[w] || (occupied && !walker_root_ready[w]);
        took <= occupied && walker_root_ready[w];
      end
    end

    assign walker_root_valid[w] = occupied;
    assign walker_root_data[w] = pair;
    assign freed[w] = took;

    // a pair enters the buffer only while it is empty and leaves it only when taken, so each
    // pair is taken exactly once
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!grant[w] || (!offer_valid[w] && !occupied && !took))
          else $error("root pair granted to a walker with a pair in flight");
        assert (!offer_valid[w] || !occupied) else $error("root pair overwritten beside a walker");
        assert (!took || !occupied) else $error("root pair offered again after it was taken");
      end
    end
  end

  // batch and outstanding pairs, from the offer to ev_done
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [OUTSTANDING_BITS-1:0] outstanding_after_done;
  logic [OUTSTANDING_BITS-1:0] outstanding_after_offer;

  assign outstanding_after_done = outstanding - OUTSTANDING_BITS'(done_count);
  assign outstanding_after_offer = outstanding_after_done + OUTSTANDING_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_dispatched <= 1'b0;
      outstanding <= '0;
    end else begin
      if (run_start)
        batch_dispatched <= 1'b0;
      else if (pop && buffer_head[31])
        batch_dispatched <= 1'b1;
      outstanding <= pop ? outstanding_after_offer : outstanding_after_done;
    end
  end

  assign roots_outstanding = outstanding != '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (outstanding + OUTSTANDING_BITS'(pop) >= OUTSTANDING_BITS'(done_count))
        else $error("more walks ended than were dispatched");
      assert (!input_valid || buffer_room) else $error("root buffer overrun");
    end
  end

endmodule
