module dtt_pp_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       walker_pp_valid,
  input  logic [7:0][63:0] walker_pp_data,
  output logic [7:0]       walker_pp_ready,
  output logic             pp_valid,
  output logic [63:0]      pp_data,
  input  logic             pp_ready,
  output logic             pp_empty,
  output logic             pp_idle
);

  // bits 63:61 of a record are zero and are not carried
  localparam int WIDTH = 61;

  // stage inputs and outputs, 8 to 4 to 2 to 1
  logic [13:0]            node_valid;
  logic [13:0][WIDTH-1:0] node_data;
  logic [13:0]            node_ready;
  logic [6:0]             stage_valid;
  logic [6:0][WIDTH-1:0]  stage_data;
  logic [6:0]             stage_pop;
  logic [7:0]             walker_held;
  logic [6:0]             stage_held;
  logic [5:0]             link_held;

  // stage beside each walker
  for (genvar w = 0; w < 8; w++) begin : g_walker
    dtt_record_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (2)
    ) u_walker_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (walker_pp_valid[w] && walker_pp_ready[w]),
      .push_data  (walker_pp_data[w][WIDTH-1:0]),
      .pop        (node_valid[w] && node_ready[w]),
      .head_valid (node_valid[w]),
      .head_data  (node_data[w]),
      .not_full   (walker_pp_ready[w])
    );
  end

  // the last stage holds bursts of particle records above the port's one per cycle, which
  // would otherwise fill the walker queues and stall issue; 64 entries cover the longest
  // burst of the workload case with no stall
  localparam int LAST_DEPTH = 64;

  // stage s takes nodes 2s and 2s+1 and feeds node 8+s
  for (genvar s = 0; s < 7; s++) begin : g_stage
    dtt_pp_merge_stage #(
      .WIDTH (WIDTH),
      .DEPTH (s == 6 ? LAST_DEPTH : 3)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (node_valid[2*s+1:2*s]),
      .in_data   (node_data[2*s+1:2*s]),
      .in_ready  (node_ready[2*s+1:2*s]),
      .out_valid (stage_valid[s]),
      .out_data  (stage_data[s]),
      .out_pop   (stage_pop[s])
    );
  end

  // links longer than a walker pitch get a relay: the western pairs' stages 0 and 2 to
  // stages 4 and 5 beside the eastern pairs, and stages 4 and 5 to the buffer at the east edge
  localparam logic [5:0] RELAYED = 6'b110101;

  for (genvar s = 0; s < 6; s++) begin : g_link
    if (RELAYED[s]) begin : g_relay
      logic room;
      logic held;

      dtt_record_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (2)
      ) u_relay (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (stage_pop[s]),
        .push_data  (stage_data[s]),
        .pop        (node_valid[8+s] && node_ready[8+s]),
        .head_valid (node_valid[8+s]),
        .head_data  (node_data[8+s]),
        .not_full   (room)
      );

      assign stage_pop[s] = stage_valid[s] && room;

      always_ff @(posedge clk) begin
        if (!rst_n)
          held <= 1'b0;
        else
          held <= node_valid[8+s];
      end

      assign link_held[s] = held;
    end else begin : g_direct
      assign node_valid[8+s] = stage_valid[s];
      assign node_data[8+s] = stage_data[s];
      assign stage_pop[s] = stage_valid[s] && node_ready[8+s];
      assign link_held[s] = 1'b0;
    end
  end

  // output buffer beside the pins, popped by pp_ready alone and refilled through its
  // registered room, so that pp_ready reaches no merge stage
  logic             output_room;
  logic [WIDTH-1:0] output_data;

  assign stage_pop[6] = stage_valid[6] && output_room;

  dtt_record_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (2)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (stage_pop[6]),
    .push_data  (stage_data[6]),
    .pop        (pp_valid && pp_ready),
    .head_valid (pp_valid),
    .head_data  (output_data),
    .not_full   (output_room)
  );

  assign pp_data = {3'b000, output_data};

  // the empty flag reads every stage as it was two cycles before, the same cycle whose walker
  // busy flags the core control reads
  logic output_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_held <= '0;
      stage_held <= '0;
      output_held <= 1'b0;
      pp_empty <= 1'b1;
    end else begin
      walker_held <= node_valid[7:0];
      stage_held <= stage_valid;
      output_held <= pp_valid;
      pp_empty <= walker_held == '0 && stage_held == '0 && link_held == '0 && !output_held;
    end
  end

  assign pp_idle = node_valid == '0 && stage_valid == '0 && !pp_valid;

endmodule
