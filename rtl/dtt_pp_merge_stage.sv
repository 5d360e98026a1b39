module dtt_pp_merge_stage #(
  parameter int WIDTH = 61
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic [1:0]            in_ready,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  input  logic                  out_pop
);

  // one input at a time is offered room, so that the readies and the data select come from
  // registers; the turn passes when the other input waited, so both share the output when
  // both send, and a lone sender keeps it
  logic       turn;
  logic       room;
  logic [1:0] push;
  logic [1:0] waiting;

  assign in_ready = room ? {turn, !turn} : 2'b00;
  assign push = in_valid & in_ready;
  assign waiting = in_valid & ~push;

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= 1'b0;
    else if (waiting[!turn])
      turn <= !turn;
  end

  dtt_record_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (2)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push != 2'b00),
    .push_data  (turn ? in_data[1] : in_data[0]),
    .pop        (out_pop),
    .head_valid (out_valid),
    .head_data  (out_data),
    .not_full   (room)
  );

endmodule
