module dtt_pair_test #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  // the base field and the zero bits take no part in the test
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]          target_node,
  input  logic [127:0]          source_node,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]           theta_inv2,
  input  logic [15:0]           p2p_threshold,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic [SIDE_WIDTH-1:0] side_out,
  output logic                  accept,
  output logic                  both_leaf,
  output logic                  oversize,
  output logic                  split_source
);

  typedef struct packed {
    logic [SIDE_WIDTH-1:0] side;
    logic                  in_range;
    logic                  both_leaf;
    logic                  oversize;
    logic                  split_source;
  } flags_t;

  // radius code to units of 2^-24, exact for exponent fields 0 to 15
  function automatic logic [24:0] radius_fixed(input logic [14:0] code);
    logic [3:0] shift;
    shift = (code[13:10] == 4'd0) ? 4'd0 : code[13:10] - 4'd1;
    return {14'd0, code[14:10] != 5'd0, code[9:0]} << shift;
  endfunction

  // theta_inv2 changes only between walks, so it is normalized into a register of its own
  // instead of travelling with each pair. It must hold for two cycles after a pair is presented.
  logic [4:0]  theta_count;
  logic [4:0]  theta_zeros;
  logic [15:0] theta_normal;

  dtt_leading_zeros #(
    .WIDTH (16)
  ) u_theta_zeros (
    .value (theta_inv2),
    .count (theta_count)
  );

  always_ff @(posedge clk) begin
    theta_zeros <= theta_count;
    theta_normal <= theta_inv2 << theta_count;
  end

  // stage S: center offsets
  logic [2:0][23:0] offset_s;

  for (genvar axis = 0; axis < 3; axis++) begin : g_offset
    logic [23:0] target_coordinate;
    logic [23:0] source_coordinate;
    logic [24:0] target_minus_source;
    logic [23:0] source_minus_target;

    assign target_coordinate = target_node[24*axis +: 24];
    assign source_coordinate = source_node[24*axis +: 24];
    assign target_minus_source = {1'b0, target_coordinate} - {1'b0, source_coordinate};
    assign source_minus_target = source_coordinate - target_coordinate;

    always_ff @(posedge clk) begin
      offset_s[axis] <= target_minus_source[24] ? source_minus_target : target_minus_source[23:0];
    end
  end

  // stage S: radius sum, leaf flags and count product
  logic [14:0] target_code;
  logic [14:0] source_code;
  logic        target_leaf;
  logic        source_leaf;
  logic [15:0] count_product;
  flags_t      flags;
  flags_t      flags_s;
  logic [25:0] radius_sum_s;

  assign target_code = target_node[86:72];
  assign source_code = source_node[86:72];
  assign target_leaf = target_node[112];
  assign source_leaf = source_node[112];
  assign count_product = 16'(target_node[111:104]) * 16'(source_node[111:104]);

  assign flags.side = side_in;
  assign flags.in_range = !target_code[14] && !source_code[14];
  assign flags.both_leaf = target_leaf && source_leaf;
  assign flags.oversize = flags.both_leaf && count_product >= p2p_threshold;
  assign flags.split_source = (target_leaf != source_leaf) ? target_leaf : source_code > target_code;

  always_ff @(posedge clk) begin
    flags_s <= flags;
    radius_sum_s <= 26'(radius_fixed(target_code)) + 26'(radius_fixed(source_code));
  end

  // stage Q1: radius sum normalized to 12 bits and a round-up bit
  logic [4:0]  sum_zeros;
  logic [25:0] sum_normal;
  flags_t      flags_q1;
  logic [4:0]  sum_zeros_q1;
  logic [11:0] sum_mantissa_q1;
  logic        sum_round_q1;

  dtt_leading_zeros #(
    .WIDTH (26)
  ) u_sum_zeros (
    .value (radius_sum_s),
    .count (sum_zeros)
  );

  assign sum_normal = radius_sum_s << sum_zeros;

  always_ff @(posedge clk) begin
    flags_q1 <= flags_s;
    sum_zeros_q1 <= sum_zeros;
    sum_mantissa_q1 <= sum_normal[25:14];
    sum_round_q1 <= |sum_normal[13:0];
  end

  // stage Q1: offset squares by 12-bit halves
  logic [2:0][23:0] high_square_q1;
  logic [2:0][23:0] cross_product_q1;
  logic [2:0][23:0] low_square_q1;

  for (genvar axis = 0; axis < 3; axis++) begin : g_half_product
    logic [11:0] high;
    logic [11:0] low;

    assign high = offset_s[axis][23:12];
    assign low = offset_s[axis][11:0];

    always_ff @(posedge clk) begin
      high_square_q1[axis] <= 24'(high) * 24'(high);
      cross_product_q1[axis] <= 24'(high) * 24'(low);
      low_square_q1[axis] <= 24'(low) * 24'(low);
    end
  end

  // stage Q2: squared distance
  logic [2:0][47:0] offset_square;
  logic [49:0]      distance_q2;

  for (genvar axis = 0; axis < 3; axis++) begin : g_offset_square
    assign offset_square[axis] = {high_square_q1[axis], 24'd0}
                               + 48'({cross_product_q1[axis], 13'd0})
                               + 48'(low_square_q1[axis]);
  end

  always_ff @(posedge clk) begin
    distance_q2 <= 50'(offset_square[0]) + 50'(offset_square[1]) + 50'(offset_square[2]);
  end

  // stage Q2: radius sum squared, rounded up to 16 bits
  logic [12:0] sum_carry;
  logic [24:0] sum_square;
  logic [15:0] square_mantissa;
  logic        square_round;
  logic [1:0]  square_shift;
  flags_t      flags_q2;
  logic [6:0]  left_scale_q2;
  logic [15:0] square_mantissa_q2;
  logic        square_round_q2;
  logic [1:0]  square_shift_q2;

  // (m + r)^2 is taken as m^2 + r(2m + 1) to keep the round-up increment off the multiplier inputs
  assign sum_carry = sum_round_q1 ? {sum_mantissa_q1, 1'b1} : 13'd0;
  assign sum_square = 25'(sum_mantissa_q1) * 25'(sum_mantissa_q1) + 25'(sum_carry);

  // bit 24 is set only for exactly 2^24
  always_comb begin
    if (sum_square[24]) begin
      square_mantissa = sum_square[24:9];
      square_round = 1'b0;
      square_shift = 2'd2;
    end else if (sum_square[23]) begin
      square_mantissa = sum_square[23:8];
      square_round = |sum_square[7:0];
      square_shift = 2'd1;
    end else begin
      square_mantissa = sum_square[22:7];
      square_round = |sum_square[6:0];
      square_shift = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    flags_q2 <= flags_q1;
    left_scale_q2 <= 7'({sum_zeros_q1, 1'b0}) + 7'(theta_zeros);
    square_mantissa_q2 <= square_mantissa;
    square_round_q2 <= square_round;
    square_shift_q2 <= square_shift;
  end

  // stage A: distance normalized to 16 bits, rounded down
  logic [5:0]        distance_zeros;
  // verilator lint_off UNUSEDSIGNAL
  logic [49:0]       distance_normal;
  // verilator lint_on UNUSEDSIGNAL
  flags_t            flags_a;
  logic [15:0]       distance_mantissa_a;
  logic signed [7:0] scale_difference_a;
  logic [31:0]       left_product_a;

  dtt_leading_zeros #(
    .WIDTH (50)
  ) u_distance_zeros (
    .value (distance_q2),
    .count (distance_zeros)
  );

  assign distance_normal = distance_q2 << distance_zeros;

  always_ff @(posedge clk) begin
    flags_a <= flags_q2;
    distance_mantissa_a <= distance_normal[49:34];
    scale_difference_a <= 8'(left_scale_q2) - 8'(square_shift_q2) - 8'(distance_zeros) - 8'sd4;
  end

  // stage A: left side product, the round-up bit added as one more row
  logic [15:0] square_carry;

  assign square_carry = square_round_q2 ? theta_normal : 16'd0;

  always_ff @(posedge clk) begin
    left_product_a <= 32'(square_mantissa_q2) * 32'(theta_normal) + 32'(square_carry);
  end

  // stage C: left side rounded up to 16 bits
  logic              left_top;
  logic [15:0]       left_high;
  logic              left_round;
  logic [16:0]       left_mantissa;
  logic              left_zero;

  assign left_top = left_product_a[31];
  assign left_high = left_top ? left_product_a[31:16] : left_product_a[30:15];
  assign left_round = left_top ? |left_product_a[15:0] : |left_product_a[14:0];
  assign left_mantissa = 17'(left_high) + 17'(left_round);
  assign left_zero = left_product_a[31:30] == 2'b00;

  // stage C: compare of exponents, then mantissas
  logic signed [7:0] scale_gap;
  logic              right_far;
  logic              right_next;
  logic              right_level;
  logic              accept_next;

  // scale_gap is the exponent of Dr * 4096 less that of L, both over a 16-bit mantissa
  assign scale_gap = scale_difference_a - 8'(left_top);
  assign right_far = scale_gap > 8'sd1;
  assign right_next = scale_gap == 8'sd1 && !(left_mantissa[16] && distance_mantissa_a == 16'h8000);
  assign right_level = scale_gap == 8'sd0 && left_mantissa < 17'(distance_mantissa_a);
  assign accept_next = flags_a.in_range && distance_mantissa_a[15] && (left_zero || right_far || right_next || right_level);

  always_ff @(posedge clk) begin
    side_out <= flags_a.side;
    accept <= accept_next;
    both_leaf <= flags_a.both_leaf;
    oversize <= flags_a.oversize;
    split_source <= flags_a.split_source;
  end

endmodule
