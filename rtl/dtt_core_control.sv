module dtt_core_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             take,
  input  logic             respond,
  input  logic [31:0]      request_config,
  input  logic             clear_overflow,
  output logic             configured,
  input  logic             fill_held,
  input  logic             load_pending,
  input  logic             root_waiting,
  input  logic             batch_dispatched,
  input  logic             roots_outstanding,
  input  logic [7:0]       walker_busy,
  input  logic [7:0]       walker_cc_valid,
  input  logic [7:0]       walker_pp_valid,
  input  logic             cc_empty,
  input  logic             pp_empty,
  input  logic             cc_idle,
  input  logic             pp_idle,
  input  logic             overflow_seen,
  input  logic [3:0]       done_count,
  output logic             fill_ready,
  output logic             roots_allowed,
  output logic             dispatch_enable,
  output logic             run_start,
  output logic [5:0]       status,
  output logic [3:0][15:0] column_theta,
  output logic [3:0][15:0] column_threshold
);

  typedef enum logic [2:0] {
    UNCONFIGURED,
    EMPTY,
    LOAD,
    IDLE,
    RUN
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [7:0] busy_near;
  logic [7:0] busy;
  logic       run_end;
  logic       loaded;
  logic       batch_end;
  logic       overflow;
  logic       config_fresh;
  logic [15:0] cfg_theta_inv2;
  logic [15:0] cfg_p2p_threshold;
  logic        fill_open;

  // walker busy, registered beside each walker and again on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_near <= '0;
      busy <= '0;
    end else begin
      busy_near <= walker_busy;
      busy <= busy_near;
    end
  end

  // busy and the empty flags pass two registers each, so that all of them show one cycle and a
  // record that leaves a walker is already in a lane or merger stage when the walker is seen idle
  assign run_end = batch_dispatched && !roots_outstanding && busy == '0 && cc_empty && pp_empty;

  // phases
  always_comb begin
    phase_next = phase;
    unique case (phase)
      UNCONFIGURED: begin
        if (configured)
          phase_next = EMPTY;
      end
      EMPTY: begin
        if (fill_held)
          phase_next = LOAD;
      end
      LOAD: begin
        if (!load_pending)
          phase_next = IDLE;
      end
      IDLE: begin
        if (fill_held)
          phase_next = LOAD;
        else if (root_waiting && !fill_open)
          phase_next = RUN;
      end
      RUN: begin
        if (run_end)
          phase_next = IDLE;
      end
    endcase
  end

  assign run_start = phase == IDLE && phase_next == RUN;
  assign roots_allowed = phase_next == LOAD || phase_next == IDLE || phase_next == RUN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= UNCONFIGURED;
      dispatch_enable <= 1'b0;
      config_fresh <= 1'b0;
      fill_open <= 1'b0;
      configured <= 1'b0;
      loaded <= 1'b0;
      batch_end <= 1'b0;
      overflow <= 1'b0;
    end else begin
      phase <= phase_next;
      dispatch_enable <= phase == RUN && phase_next == RUN;
      config_fresh <= run_start;
      case (phase_next)
        EMPTY: fill_open <= 1'b1;
        LOAD: fill_open <= 1'b1;
        IDLE: fill_open <= !root_waiting;
        default: fill_open <= 1'b0;
      endcase
      if (take)
        configured <= 1'b1;
      if (phase == LOAD && phase_next == IDLE)
        loaded <= 1'b1;
      if (phase == RUN && phase_next == IDLE)
        batch_end <= 1'b1;
      else if (run_start || (phase != LOAD && phase_next == LOAD))
        batch_end <= 1'b0;
      if (overflow_seen)
        overflow <= 1'b1;
      else if (respond && clear_overflow)
        overflow <= 1'b0;
    end
  end

  // the core reset is asserted asynchronously with rst_n, so fill_ready falls with it and no
  // beat is taken at a clk edge at which rst_n is low
  assign fill_ready = fill_open && rst_n;

  assign status = {overflow, batch_end, phase == RUN, phase == LOAD, loaded, configured};

  // active configuration, held for a whole run
  logic config_clk;

  dtt_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (run_start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_theta_inv2 <= request_config[15:0];
    cfg_p2p_threshold <= request_config[31:16];
  end

  // a copy for each column between its two walkers, taken in the run's second cycle; dispatch
  // starts in the cycle after, so a walker holds the run's values before its first root pair
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic column_clk;

    dtt_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (config_fresh),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    logic [15:0] theta;
    logic [15:0] threshold;

    always_ff @(posedge column_clk) begin
      theta <= cfg_theta_inv2;
      threshold <= cfg_p2p_threshold;
    end

    assign column_theta[c] = theta;
    assign column_threshold[c] = threshold;
  end

  // the checks start once a core reset has been seen, since a simulation may start from zeros
  // with the synchronizer's output high
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // nothing of a run is left once it has ended
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen === 1'b1 && phase != RUN) begin
      assert (busy == '0) else $error("walker busy outside a run");
      assert (walker_cc_valid == '0 && walker_pp_valid == '0) else $error("walker record outside a run");
      assert (cc_empty && pp_empty && cc_idle && pp_idle) else $error("merger holds a record outside a run");
      assert (done_count == '0) else $error("walk ended outside a run");
    end
    if (rst_n && reset_seen === 1'b1 && phase == RUN && phase_next == IDLE)
      assert (cc_idle && pp_idle && walker_cc_valid == '0 && walker_pp_valid == '0)
        else $error("run ended with a record in a walker, lane, relay, stage or output buffer");
  end

endmodule
