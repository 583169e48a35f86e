// Four-part hybrid adder: ripple carry, Kogge-Stone, and two carry-select blocks with Brent-Kung carries.
module hybrid_adder #(
  parameter int RIPPLE_WIDTH = 4,
  parameter int PREFIX_WIDTH = 16,
  parameter int LOW_SELECT_WIDTH = 5,
  parameter int HIGH_SELECT_WIDTH = 6,
  localparam int WIDTH = RIPPLE_WIDTH + PREFIX_WIDTH + LOW_SELECT_WIDTH + HIGH_SELECT_WIDTH
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum                       // modulo 2^WIDTH
);

  localparam int PREFIX_LOW = RIPPLE_WIDTH;
  localparam int LOW_SELECT_LOW = PREFIX_LOW + PREFIX_WIDTH;
  localparam int HIGH_SELECT_LOW = LOW_SELECT_LOW + LOW_SELECT_WIDTH;

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH:0]   carry;                           // carry into each bit

  assign generate_bit = a & b;
  assign propagate_bit = a ^ b;

  // RIPPLE CARRY, LOW BITS
  assign carry[0] = 1'b0;

  for (genvar i = 0; i < RIPPLE_WIDTH; i++) begin : ripple
    assign carry[i+1] = generate_bit[i] | (propagate_bit[i] & carry[i]);
  end

  // KOGGE-STONE, MIDDLE BITS
  localparam int PREFIX_LEVELS = $clog2(PREFIX_WIDTH);

  logic [PREFIX_WIDTH-1:0] prefix_generate [PREFIX_LEVELS+1];
  logic [PREFIX_WIDTH-1:0] prefix_propagate [PREFIX_LEVELS+1];

  assign prefix_generate[0] = generate_bit[PREFIX_LOW +: PREFIX_WIDTH];
  assign prefix_propagate[0] = propagate_bit[PREFIX_LOW +: PREFIX_WIDTH];

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : prefix_level
    localparam int DISTANCE = 1 << level;
    for (genvar i = 0; i < PREFIX_WIDTH; i++) begin : position
      if (i >= DISTANCE) begin : combine
        assign prefix_generate[level+1][i] = prefix_generate[level][i] | (prefix_propagate[level][i] & prefix_generate[level][i-DISTANCE]);
        assign prefix_propagate[level+1][i] = prefix_propagate[level][i] & prefix_propagate[level][i-DISTANCE];
      end else begin : pass
        assign prefix_generate[level+1][i] = prefix_generate[level][i];
        assign prefix_propagate[level+1][i] = prefix_propagate[level][i];
      end
    end
  end

  // The ripple carry joins each prefix group in one last AND-OR.
  for (genvar i = 0; i < PREFIX_WIDTH; i++) begin : prefix
    assign carry[PREFIX_LOW+i+1] = prefix_generate[PREFIX_LEVELS][i] | (prefix_propagate[PREFIX_LEVELS][i] & carry[PREFIX_LOW]);
  end

  // CARRY SELECT, HIGH BITS
  carry_select_block #(
    .WIDTH (LOW_SELECT_WIDTH)
  ) low_select (
    .generate_bit  (generate_bit[LOW_SELECT_LOW +: LOW_SELECT_WIDTH]),
    .propagate_bit (propagate_bit[LOW_SELECT_LOW +: LOW_SELECT_WIDTH]),
    .carry_in      (carry[LOW_SELECT_LOW]),
    .carry         (carry[LOW_SELECT_LOW+1 +: LOW_SELECT_WIDTH])
  );

  carry_select_block #(
    .WIDTH (HIGH_SELECT_WIDTH)
  ) high_select (
    .generate_bit  (generate_bit[HIGH_SELECT_LOW +: HIGH_SELECT_WIDTH]),
    .propagate_bit (propagate_bit[HIGH_SELECT_LOW +: HIGH_SELECT_WIDTH]),
    .carry_in      (carry[HIGH_SELECT_LOW]),
    .carry         (carry[HIGH_SELECT_LOW+1 +: HIGH_SELECT_WIDTH])
  );

  // SUM
  assign sum = propagate_bit ^ carry[WIDTH-1:0];

endmodule
