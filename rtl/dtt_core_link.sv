module dtt_core_link #(
  parameter int REQUEST_WIDTH = 38
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     req,
  input  logic [REQUEST_WIDTH-1:0] request_bundle,
  output logic                     ack,
  output logic                     core_up,
  output logic                     take,
  output logic                     respond,
  output logic [REQUEST_WIDTH-1:0] request,
  input  logic [47:0]              answer_in,
  output logic [47:0]              answer_bundle
);

  logic req_sync;
  logic armed;
  logic request_clk;
  logic answer_clk;

  dtt_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  // after a reset the request must be seen low once, so that a request raised before
  // the reset is never taken while the fabric may be abandoning it
  assign take = armed && req_sync && !ack && !respond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      armed <= 1'b0;
      respond <= 1'b0;
      ack <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (!req_sync)
        armed <= 1'b1;
      respond <= take;
      if (respond)
        ack <= 1'b1;
      else if (!req_sync)
        ack <= 1'b0;
    end
  end

  // request capture
  dtt_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= request_bundle;
  end

  // held answer bundle, not reset
  dtt_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_bundle <= answer_in;
  end

  always_ff @(posedge clk) begin
    if (rst_n && respond)
      assert (!ack) else $error("answer bundle loaded while the acknowledge is high");
    if (rst_n && take)
      assert (!ack) else $error("request taken while the acknowledge is high");
  end

endmodule
