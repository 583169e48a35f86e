// Stage L4: final add of the two rows, shift by 11 with rounding already in, and clamp to 16 bits.
module tile_clamp (
  input  logic [30:0] scaled_sum,
  input  logic [30:0] scaled_carry,
  output logic [15:0] energy
);

  // Both operands come from the L3 registers, so they arrive together and only the required times
  // are skewed. Bits 10 to 0 matter only through their carry, and bits 30 to 27 decide the clamp.
  // With a flat arrival no ripple bit keeps up with its inputs, so the ripple width is set to 4,
  // whose carry is ready when the 16-bit Kogge-Stone block (the largest power of two in the other
  // 27 bits) has its 4 prefix levels. The last 11 bits split into select blocks of 5 and 6, each
  // one multiplexer after its carry-in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  hybrid_adder #(
    .RIPPLE_WIDTH      (4),
    .PREFIX_WIDTH      (16),
    .LOW_SELECT_WIDTH  (5),
    .HIGH_SELECT_WIDTH (6)
  ) adder (
    .a   (scaled_sum),
    .b   (scaled_carry),
    .sum (scaled)
  );

  // CLAMP
  logic negative;
  logic overflow;

  assign negative = scaled[30];
  assign overflow = |scaled[29:27];
  assign energy = negative ? 16'h0000 : (overflow ? 16'hFFFF : scaled[26:11]);

endmodule
