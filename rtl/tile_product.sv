// Stage L2: the four neighbour products and the seed energy reduced to D in carry-save form.
module tile_product
  import alcor_pkg::*;
(
  input  logic [15:0]            west_energy,        // phi-1
  input  logic [15:0]            east_energy,        // phi+1
  input  logic [15:0]            south_energy,       // eta-1
  input  logic [15:0]            north_energy,       // eta+1
  input  logic [4*K_WIDTH-1:0]   fractions,          // kernel word bits [35:0]
  input  logic [17:0]            seed_row,           // S plus the bias below
  output logic [19:0]            difference_sum,     // signed
  output logic [19:0]            difference_carry,   // unsigned
  output logic                   difference_low_carry
);

  // We form W = 512 S + 255 - P, so that D = S - ((P + 256) >> 9) = W >>> 9. The products enter as
  // radix-4 Booth rows of -K x E with the sign of each row inverted instead of extended. Every row
  // is then a non-negative number, and the seed row carries the bias (2^28 minus the inversion
  // constants) that makes all rows add up to W + 2^28 exactly. The tree works modulo 2^29 and can
  // never drop a carry, so D + 2^19 = (sum >> 9) + (carry >> 9) + the carry out of the low 9 bits.

  localparam int TREE_WIDTH = 29;
  localparam int DIGITS = 5;                           // radix-4 digits of a 9-bit fraction
  localparam int NEIGHBOURS = 4;

  logic [15:0]           energy [NEIGHBOURS];
  logic [TREE_WIDTH-1:0] booth_row [NEIGHBOURS][DIGITS];
  logic [TREE_WIDTH-1:0] seed_bits;

  assign energy[0] = west_energy;
  assign energy[1] = east_energy;
  assign energy[2] = south_energy;
  assign energy[3] = north_energy;

  // BOOTH ROWS OF -K x E
  for (genvar j = 0; j < NEIGHBOURS; j++) begin : neighbour
    logic [2*DIGITS:0] fraction;
    logic [DIGITS-1:0] negative;

    assign fraction = {1'b0, fractions[j*K_WIDTH +: K_WIDTH], 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : digit
      logic        high;
      logic        middle;
      logic        low;
      logic        one;
      logic        two;
      logic [16:0] magnitude;
      logic [16:0] body;

      assign high = fraction[2*i+2];
      assign middle = fraction[2*i+1];
      assign low = fraction[2*i];
      assign one = middle ^ low;
      assign two = (high ^ middle) & ~(middle ^ low);
      assign negative[i] = ~high;                      // digit of -K
      assign magnitude = one ? {1'b0, energy[j]} : (two ? {energy[j], 1'b0} : 17'h00000);
      assign body = magnitude ^ {17{negative[i]}};

      // The +1 of a negative row sits two columns under the next row. The top digit is never
      // negative for -K, so its +1 is always there and is part of the bias.
      if (i == 0) begin : first
        assign booth_row[j][i] = TREE_WIDTH'({~negative[i], body});
      end else begin : next
        assign booth_row[j][i] = TREE_WIDTH'({~negative[i], body, 1'b0, negative[i-1]}) << (2*i - 2);
      end
    end
  end

  assign seed_bits = {2'b00, seed_row, 9'h0FF};

  // COMPRESSOR TREE
  // Booth rows of one digit line up, so the first level takes them four at a time. The seed row
  // has no Booth select in front of it and joins at the second level.
  logic [TREE_WIDTH-1:0] level1_sum [DIGITS];
  logic [TREE_WIDTH-1:0] level1_carry [DIGITS];
  logic [TREE_WIDTH-1:0] level2_sum [3];
  logic [TREE_WIDTH-1:0] level2_carry [3];
  logic [TREE_WIDTH-1:0] level3_sum [2];
  logic [TREE_WIDTH-1:0] level3_carry [2];
  logic [TREE_WIDTH-1:0] tree_sum;
  logic [TREE_WIDTH-1:0] tree_carry;

  for (genvar i = 0; i < DIGITS; i++) begin : level1
    compressor_4to2 #(
      .WIDTH (TREE_WIDTH)
    ) compressor (
      .a     (booth_row[0][i]),
      .b     (booth_row[1][i]),
      .c     (booth_row[2][i]),
      .d     (booth_row[3][i]),
      .sum   (level1_sum[i]),
      .carry (level1_carry[i])
    );
  end

  compressor_4to2 #(
    .WIDTH (TREE_WIDTH)
  ) level2_low (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .d     (level1_carry[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  compressor_4to2 #(
    .WIDTH (TREE_WIDTH)
  ) level2_middle (
    .a     (level1_sum[2]),
    .b     (level1_carry[2]),
    .c     (level1_sum[3]),
    .d     (level1_carry[3]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  compressor_3to2 #(
    .WIDTH (TREE_WIDTH)
  ) level2_high (
    .a     (level1_sum[4]),
    .b     (level1_carry[4]),
    .c     (seed_bits),
    .sum   (level2_sum[2]),
    .carry (level2_carry[2])
  );

  compressor_3to2 #(
    .WIDTH (TREE_WIDTH)
  ) level3_low (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum[0]),
    .carry (level3_carry[0])
  );

  compressor_3to2 #(
    .WIDTH (TREE_WIDTH)
  ) level3_high (
    .a     (level2_carry[1]),
    .b     (level2_sum[2]),
    .c     (level2_carry[2]),
    .sum   (level3_sum[1]),
    .carry (level3_carry[1])
  );

  compressor_4to2 #(
    .WIDTH (TREE_WIDTH)
  ) level4 (
    .a     (level3_sum[0]),
    .b     (level3_carry[0]),
    .c     (level3_sum[1]),
    .d     (level3_carry[1]),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // CARRY OUT OF THE LOW 9 BITS
  // Kogge-Stone levels over bits 8 to 0. Only the group of all nine bits is used.
  localparam int LOW_BITS = 9;
  localparam int LOW_LEVELS = 4;

  logic [LOW_BITS-1:0] low_generate [LOW_LEVELS+1];
  logic [LOW_BITS-1:0] low_propagate [LOW_LEVELS+1];

  assign low_generate[0] = tree_sum[LOW_BITS-1:0] & tree_carry[LOW_BITS-1:0];
  assign low_propagate[0] = tree_sum[LOW_BITS-1:0] | tree_carry[LOW_BITS-1:0];

  for (genvar level = 0; level < LOW_LEVELS; level++) begin : low_level
    localparam int DISTANCE = 1 << level;
    for (genvar i = 0; i < LOW_BITS; i++) begin : position
      if (i >= DISTANCE) begin : combine
        assign low_generate[level+1][i] = low_generate[level][i] | (low_propagate[level][i] & low_generate[level][i-DISTANCE]);
        assign low_propagate[level+1][i] = low_propagate[level][i] & low_propagate[level][i-DISTANCE];
      end else begin : pass
        assign low_generate[level+1][i] = low_generate[level][i];
        assign low_propagate[level+1][i] = low_propagate[level][i];
      end
    end
  end

  // D IN CARRY-SAVE FORM
  // Inverting bit 19 of the sum row subtracts the 2^19 offset and makes that row signed.
  assign difference_sum = {~tree_sum[28], tree_sum[27:9]};
  assign difference_carry = tree_carry[28:9];
  assign difference_low_carry = low_generate[LOW_LEVELS][LOW_BITS-1];

endmodule
