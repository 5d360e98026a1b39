module dtt_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic walker_rst
);

  logic walker_rst_first;
  logic walker_rst_second;

  dtt_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // two stages toward the walker pins
  always_ff @(posedge clk) begin
    walker_rst_first <= !core_rst_n;
    walker_rst_second <= walker_rst_first;
  end

  assign walker_rst = walker_rst_second;

endmodule
