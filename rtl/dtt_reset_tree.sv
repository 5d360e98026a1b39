module dtt_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_rst_n,
  output logic [3:0] walker_rst
);

  logic walker_rst_first;
  logic walker_rst_second;
  logic walker_rst_third;

  dtt_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // three stages toward the walkers, then one per column between its two walkers. The third
  // holds the walkers' reset back until a fill beat taken at the last edge before rst_n fell
  // is written in the last column; a core reset of four cycles still resets the walkers
  // before the top leaves reset
  always_ff @(posedge clk) begin
    walker_rst_first <= !core_rst_n;
    walker_rst_second <= walker_rst_first;
    walker_rst_third <= walker_rst_second;
    walker_rst <= {4{walker_rst_third}};
  end

endmodule
