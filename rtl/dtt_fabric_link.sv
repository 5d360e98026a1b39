module dtt_fabric_link #(
  parameter int REQUEST_WIDTH = 38
) (
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [REQUEST_WIDTH-1:0] request_in,
  output logic [REQUEST_WIDTH-1:0] request_bundle,
  output logic                     req,
  input  logic                     ack,
  input  logic                     core_up,
  input  logic                     core_configured,
  output logic                     idle,
  output logic                     done,
  output logic                     core_up_sync,
  output logic                     core_configured_sync
);

  // hclk cycles with the acknowledge low before the link counts as free again after a
  // reset or an abandoned request, so that a late acknowledge of the dropped request
  // has left the synchronizer before a new request is raised
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic       ack_sync;
  logic       abort;
  logic [2:0] settle_count;
  logic       settled;
  logic       bundle_clk;

  // synchronizers
  dtt_sync u_ack_sync (
    .clk      (hclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  dtt_sync u_core_up_sync (
    .clk      (hclk),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  dtt_sync u_configured_sync (
    .clk      (hclk),
    .async_in (core_configured),
    .sync_out (core_configured_sync)
  );

  // held request bundle, not reset
  dtt_clock_gate u_bundle_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    request_bundle <= request_in;
  end

  // four-phase handshake
  assign settled = settle_count == SETTLE_CYCLES;
  assign idle = !req && !ack_sync && settled;
  assign done = req && ack_sync;
  assign abort = req && !ack_sync && !core_up_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req <= 1'b0;
      settle_count <= '0;
    end else begin
      if (start)
        req <= 1'b1;
      else if (done || abort)
        req <= 1'b0;
      if (abort)
        settle_count <= '0;
      else if (!settled)
        settle_count <= ack_sync ? '0 : settle_count + 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && start)
      assert (idle) else $error("request bundle loaded while the handshake is busy");
  end

endmodule
