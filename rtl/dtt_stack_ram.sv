module dtt_stack_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // the enable is read at the macro pin, so that a fault between here and the macro is seen
  always_ff @(posedge clk) begin
    if (!enable)
      assert (!u_ram.ce_in) else $error("stack macro enabled with no access");
  end

endmodule
