module dtt_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_rst_n,
  output logic [3:0] walker_rst
);

  logic walker_rst_first;
  logic walker_rst_second;

  dtt_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // two stages toward the walkers, then one per column between its two walkers, so that a
  // core reset of four cycles resets the walkers one cycle before the top leaves reset
  always_ff @(posedge clk) begin
    walker_rst_first <= !core_rst_n;
    walker_rst_second <= walker_rst_first;
    walker_rst <= {4{walker_rst_second}};
  end

endmodule
