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
  output logic             cc_empty,
  output logic             cc_idle
);

  logic [7:0]       queue_valid;
  logic [7:0][30:0] queue_data;
  logic [7:0]       lane_held;
  logic [7:0]       lane_idle;
  logic             output_room;
  logic [255:0]     beat;
  logic [255:0]     output_head;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    // one relay beside each walker that the lane passes on its way to the east edge
    localparam int RELAYS = 3 - i % 4;

    // fifo 0 is the lane stage, 1 to RELAYS the relays and RELAYS + 1 the lane queue
    logic [RELAYS+1:0]       valid;
    logic [RELAYS+1:0][30:0] data;
    logic [RELAYS+1:0]       room;
    logic [RELAYS+1:0]       pop;
    logic [RELAYS+1:0]       held;

    assign pop = valid & {output_room, room[RELAYS+1:1]};

    // lane stage beside the walker
    dtt_record_fifo #(
      .WIDTH (31),
      .DEPTH (2)
    ) u_lane_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (walker_cc_valid[i] && room[0]),
      .push_data  (walker_cc_data[i]),
      .pop        (pop[0]),
      .head_valid (valid[0]),
      .head_data  (data[0]),
      .not_full   (room[0])
    );

    for (genvar k = 1; k <= RELAYS; k++) begin : g_relay
      dtt_record_fifo #(
        .WIDTH (31),
        .DEPTH (2)
      ) u_relay (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (pop[k-1]),
        .push_data  (data[k-1]),
        .pop        (pop[k]),
        .head_valid (valid[k]),
        .head_data  (data[k]),
        .not_full   (room[k])
      );
    end

    // lane queue at the east edge
    dtt_record_fifo #(
      .WIDTH (31),
      .DEPTH (2)
    ) u_lane_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (pop[RELAYS]),
      .push_data  (data[RELAYS]),
      .pop        (pop[RELAYS+1]),
      .head_valid (valid[RELAYS+1]),
      .head_data  (data[RELAYS+1]),
      .not_full   (room[RELAYS+1])
    );

    // occupancy, registered beside each fifo
    always_ff @(posedge clk) begin
      if (!rst_n)
        held <= '0;
      else
        held <= valid;
    end

    assign walker_cc_ready[i] = room[0];
    assign queue_valid[i] = valid[RELAYS+1];
    assign queue_data[i] = data[RELAYS+1];
    assign lane_held[i] = held != '0;
    assign lane_idle[i] = valid == '0;

    assign beat[32*i+31] = queue_valid[i];
    assign beat[32*i+:31] = queue_data[i];
    assign cc_data[32*i+31] = cc_valid && output_head[32*i+31];
    assign cc_data[32*i+:31] = output_head[32*i+:31];
  end

  // output buffer beside the pins, popped by cc_ready alone and refilled through its
  // registered room, so that cc_ready reaches no lane queue
  dtt_record_fifo #(
    .WIDTH (256),
    .DEPTH (2)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_valid != '0 && output_room),
    .push_data  (beat),
    .pop        (cc_valid && cc_ready),
    .head_valid (cc_valid),
    .head_data  (output_head),
    .not_full   (output_room)
  );

  // the empty flag reads every fifo as it was two cycles before, the same cycle whose walker
  // busy flags the core control reads
  logic output_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_held <= 1'b0;
      cc_empty <= 1'b1;
    end else begin
      output_held <= cc_valid;
      cc_empty <= lane_held == '0 && !output_held;
    end
  end

  assign cc_idle = lane_idle == '1 && !cc_valid;

endmodule
