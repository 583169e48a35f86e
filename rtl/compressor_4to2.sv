// Row-wide 4:2 compressor built from two 3:2 stages, modulo 2^WIDTH.
module compressor_4to2 #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;

  // The first carry moves one column up before the second stage, so it never ripples.
  compressor_3to2 #(
    .WIDTH (WIDTH)
  ) first (
    .a     (a),
    .b     (b),
    .c     (c),
    .sum   (first_sum),
    .carry (first_carry)
  );

  compressor_3to2 #(
    .WIDTH (WIDTH)
  ) second (
    .a     (first_sum),
    .b     (d),
    .c     (first_carry),
    .sum   (sum),
    .carry (carry)
  );

endmodule
