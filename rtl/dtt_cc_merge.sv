module dtt_cc_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       walker_cc_valid,
  input  logic [7:0][30:0] walker_cc_data,
  output logic [7:0]       walker_cc_ready,
  output logic             cc_valid,
  output logic [255:0]     cc_data,
  input  logic             cc_ready,
  output logic             cc_empty
);

  logic [7:0]       lane_valid;
  logic [7:0][30:0] lane_data;
  logic [7:0]       lane_room;
  logic [7:0]       queue_valid;
  logic [7:0][30:0] queue_data;
  logic [7:0]       queue_room;
  logic             output_load;
  logic [7:0]       output_valid;
  logic [7:0][30:0] output_data;

  // output register, loaded and popped by cc_ready directly
  assign output_load = !cc_valid || cc_ready;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    // lane stage at the walker's outer edge
    dtt_record_fifo #(
      .WIDTH (31),
      .DEPTH (2)
    ) u_lane_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (walker_cc_valid[i] && lane_room[i]),
      .push_data  (walker_cc_data[i]),
      .pop        (lane_valid[i] && queue_room[i]),
      .head_valid (lane_valid[i]),
      .head_data  (lane_data[i]),
      .not_full   (lane_room[i])
    );

    // lane queue at the east edge
    dtt_record_fifo #(
      .WIDTH (31),
      .DEPTH (2)
    ) u_lane_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (lane_valid[i] && queue_room[i]),
      .push_data  (lane_data[i]),
      .pop        (queue_valid[i] && output_load),
      .head_valid (queue_valid[i]),
      .head_data  (queue_data[i]),
      .not_full   (queue_room[i])
    );

    logic output_clk;

    dtt_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (queue_valid[i] && output_load),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_data[i] <= queue_data[i];
    end

    assign cc_data[32*i+31] = output_valid[i];
    assign cc_data[32*i+:31] = output_data[i];
  end

  assign walker_cc_ready = lane_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= '0;
      cc_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= queue_valid;
      cc_valid <= queue_valid != '0;
    end
  end

  assign cc_empty = !cc_valid && lane_valid == '0 && queue_valid == '0;

endmodule
