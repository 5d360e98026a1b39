module dtt_first_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] above
);

  // or of each bit with all lower bits, in log2(WIDTH) levels
  logic [WIDTH-1:0] covered;

  always_comb begin
    covered = bits;
    for (int step = 1; step < WIDTH; step = step * 2)
      covered = covered | covered << step;
  end

  assign above = covered << 1;
  assign first = bits & ~above;

endmodule
