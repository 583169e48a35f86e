// Stage L3: D in carry-save form times the reciprocal R, reduced to two rows with the rounding constant.
module tile_scale
  import alcor_pkg::*;
(
  input  logic [19:0]        difference_sum,       // signed
  input  logic [19:0]        difference_carry,     // unsigned
  input  logic               difference_low_carry,
  input  logic [R_WIDTH-1:0] reciprocal,           // Q1.11, unsigned
  output logic [30:0]        scaled_sum,
  output logic [30:0]        scaled_carry
);

  // D x R + 1024 = Booth(R) x sum + Booth(R) x carry + low_carry x R + 1024, modulo 2^31, which
  // holds the whole range of D x R. Each Booth row has its sign inverted instead of extended. The
  // inversion constants add up to -(2^31 - 2^20), which is +2^20 modulo 2^31.

  localparam int TREE_WIDTH = 31;
  localparam int DIGITS = 7;                           // radix-4 digits of the zero-extended R

  logic [2*DIGITS:0]     multiplier;
  logic [DIGITS-1:0]     negative;
  logic [TREE_WIDTH-1:0] sum_row [DIGITS];
  logic [TREE_WIDTH-1:0] carry_row [DIGITS];
  logic [12:0]           rounded_reciprocal;
  logic [12:0]           low_carry_term;
  logic [TREE_WIDTH-1:0] constant_row;

  assign multiplier = {2'b00, reciprocal, 1'b0};

  // BOOTH ROWS
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic        high;
    logic        middle;
    logic        low;
    logic        one;
    logic        two;
    logic [20:0] sum_magnitude;
    logic [20:0] sum_body;
    logic [20:0] carry_magnitude;
    logic [20:0] carry_body;

    assign high = multiplier[2*i+2];
    assign middle = multiplier[2*i+1];
    assign low = multiplier[2*i];
    assign one = middle ^ low;
    assign two = (high ^ middle) & ~(middle ^ low);
    assign negative[i] = high;

    assign sum_magnitude = one ? {difference_sum[19], difference_sum} : (two ? {difference_sum, 1'b0} : 21'h000000);
    assign sum_body = sum_magnitude ^ {21{negative[i]}};
    assign carry_magnitude = one ? {1'b0, difference_carry} : (two ? {difference_carry, 1'b0} : 21'h000000);
    assign carry_body = carry_magnitude ^ {21{negative[i]}};

    // The +1 of a negative digit goes two columns under the next row of the same operand.
    if (i == 0) begin : first
      assign sum_row[i] = TREE_WIDTH'({~sum_body[20], sum_body[19:0]});
      assign carry_row[i] = TREE_WIDTH'({~negative[i], carry_body});
    end else begin : next
      assign sum_row[i] = TREE_WIDTH'({~sum_body[20], sum_body[19:0], 1'b0, negative[i-1]}) << (2*i - 2);
      assign carry_row[i] = TREE_WIDTH'({~negative[i], carry_body, 1'b0, negative[i-1]}) << (2*i - 2);
    end
  end

  // LOW CARRY, ROUNDING AND INVERSION CONSTANTS
  assign rounded_reciprocal = {1'b0, reciprocal} + 13'd1024;
  assign low_carry_term = difference_low_carry ? rounded_reciprocal : 13'd1024;
  assign constant_row = TREE_WIDTH'(1 << 20) | TREE_WIDTH'(low_carry_term);

  // COMPRESSOR TREE
  logic [TREE_WIDTH-1:0] level1_sum [4];
  logic [TREE_WIDTH-1:0] level1_carry [4];
  logic [TREE_WIDTH-1:0] level2_sum [2];
  logic [TREE_WIDTH-1:0] level2_carry [2];

  for (genvar g = 0; g < 3; g++) begin : level1
    compressor_4to2 #(
      .WIDTH (TREE_WIDTH)
    ) compressor (
      .a     (sum_row[2*g]),
      .b     (carry_row[2*g]),
      .c     (sum_row[2*g+1]),
      .d     (carry_row[2*g+1]),
      .sum   (level1_sum[g]),
      .carry (level1_carry[g])
    );
  end

  compressor_3to2 #(
    .WIDTH (TREE_WIDTH)
  ) level1_top (
    .a     (sum_row[6]),
    .b     (carry_row[6]),
    .c     (constant_row),
    .sum   (level1_sum[3]),
    .carry (level1_carry[3])
  );

  for (genvar g = 0; g < 2; g++) begin : level2
    compressor_4to2 #(
      .WIDTH (TREE_WIDTH)
    ) compressor (
      .a     (level1_sum[2*g]),
      .b     (level1_carry[2*g]),
      .c     (level1_sum[2*g+1]),
      .d     (level1_carry[2*g+1]),
      .sum   (level2_sum[g]),
      .carry (level2_carry[g])
    );
  end

  compressor_4to2 #(
    .WIDTH (TREE_WIDTH)
  ) level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .d     (level2_carry[1]),
    .sum   (scaled_sum),
    .carry (scaled_carry)
  );

endmodule
