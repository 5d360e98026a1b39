module dtt_leading_zeros #(
  parameter int WIDTH = 16,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  // a zero value gives WIDTH
  always_comb begin
    count = COUNT_WIDTH'(WIDTH);
    for (int index = 0; index < WIDTH; index++) begin
      if (value[index]) begin
        count = COUNT_WIDTH'(WIDTH - 1 - index);
      end
    end
  end

endmodule
