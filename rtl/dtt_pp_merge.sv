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
  output logic             pp_empty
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
  logic [6:0]             stage_empty;

  for (genvar w = 0; w < 8; w++) begin : g_walker
    assign node_valid[w] = walker_pp_valid[w];
    assign node_data[w] = walker_pp_data[w][WIDTH-1:0];
  end

  assign walker_pp_ready = node_ready[7:0];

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

    assign stage_empty[s] = !stage_valid[s];
  end

  for (genvar s = 0; s < 6; s++) begin : g_link
    assign node_valid[8+s] = stage_valid[s];
    assign node_data[8+s] = stage_data[s];
    assign stage_pop[s] = stage_valid[s] && node_ready[8+s];
  end

  // output register at the south-east corner, loaded and popped by pp_ready directly
  logic             output_load;
  logic [WIDTH-1:0] output_data;
  logic             output_clk;

  assign output_load = !pp_valid || pp_ready;
  assign stage_pop[6] = stage_valid[6] && output_load;

  dtt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_pop[6]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= stage_data[6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pp_valid <= 1'b0;
    else if (output_load)
      pp_valid <= stage_valid[6];
  end

  assign pp_data = {3'b000, output_data};
  assign pp_empty = !pp_valid && stage_empty == '1;

endmodule
