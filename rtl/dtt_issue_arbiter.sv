module dtt_issue_arbiter #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // requests above the last grant go first
  logic [WIDTH-1:0] last_above;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] upper_above;
  logic [WIDTH-1:0] any_first;
  logic [WIDTH-1:0] any_above;
  logic             upper_any;

  assign upper_any = |(request & last_above);

  dtt_first_one #(
    .WIDTH (WIDTH)
  ) u_upper (
    .bits  (request & last_above),
    .first (upper_first),
    .above (upper_above)
  );

  dtt_first_one #(
    .WIDTH (WIDTH)
  ) u_any (
    .bits  (request),
    .first (any_first),
    .above (any_above)
  );

  assign grant = !enable ? '0 : upper_any ? upper_first : any_first;

  always_ff @(posedge clk) begin
    if (rst)
      last_above <= '1;
    else if (enable && |request)
      last_above <= upper_any ? upper_above : any_above;
  end

endmodule
