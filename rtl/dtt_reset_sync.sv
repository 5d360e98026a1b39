module dtt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_qn;
  logic tie_high;

  assign tie_high = 1'b1;

  // asynchronous clear on assertion, release on the second clock edge
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (tie_high),
    .RESETN (async_rst_n),
    .SETN   (tie_high),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (tie_high),
    .SETN   (async_rst_n),
    .QN     (sync_rst_n)
  );

endmodule
