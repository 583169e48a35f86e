// Update unit: stage registers and logic of L2 to L4, from the neighbour energies to the new seed energy.
module tile_update
  import alcor_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    load_l2,
  input  logic                    load_l3,
  input  logic                    load_l4,

  // STAGE L1
  input  logic [15:0]             west_energy,       // phi-1
  input  logic [15:0]             east_energy,       // phi+1
  input  logic [15:0]             south_energy,      // eta-1
  input  logic [15:0]             north_energy,      // eta+1
  input  logic [KERNEL_WIDTH-1:0] kernel,
  input  logic [15:0]             seed,

  // STAGE L4
  output logic [15:0]             energy
);

  // The seed row of the L2 tree carries the bias of the Booth rows: 2 for the +1 of the four top
  // digits (weight 256 each), and 175104 = (2^28 - 0x0AA80000) / 512 against the sign inversion
  // of the 20 rows. The adder sits in L1 to stay off the L2 path.
  localparam logic [17:0] SEED_BIAS = 18'd175106;

  logic [17:0] seed_row;

  assign seed_row = {2'b00, seed} + SEED_BIAS;

  // STAGE L2
  logic [15:0]          l2_west_energy;
  logic [15:0]          l2_east_energy;
  logic [15:0]          l2_south_energy;
  logic [15:0]          l2_north_energy;
  logic [4*K_WIDTH-1:0] l2_fractions;
  logic [R_WIDTH-1:0]   l2_reciprocal;
  logic [17:0]          l2_seed_row;
  logic [19:0]          difference_sum;
  logic [19:0]          difference_carry;
  logic                 difference_low_carry;

  gated_register #(
    .WIDTH (4 * 16 + KERNEL_WIDTH + 18)
  ) l2_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_l2),
    .d       ({west_energy, east_energy, south_energy, north_energy, kernel, seed_row}),
    .q       ({l2_west_energy, l2_east_energy, l2_south_energy, l2_north_energy,
               l2_reciprocal, l2_fractions, l2_seed_row})
  );

  tile_product product (
    .west_energy          (l2_west_energy),
    .east_energy          (l2_east_energy),
    .south_energy         (l2_south_energy),
    .north_energy         (l2_north_energy),
    .fractions            (l2_fractions),
    .seed_row             (l2_seed_row),
    .difference_sum       (difference_sum),
    .difference_carry     (difference_carry),
    .difference_low_carry (difference_low_carry)
  );

  // STAGE L3
  logic [19:0]        l3_difference_sum;
  logic [19:0]        l3_difference_carry;
  logic               l3_difference_low_carry;
  logic [R_WIDTH-1:0] l3_reciprocal;
  logic [30:0]        scaled_sum;
  logic [30:0]        scaled_carry;

  gated_register #(
    .WIDTH (20 + 20 + 1 + R_WIDTH)
  ) l3_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_l3),
    .d       ({difference_sum, difference_carry, difference_low_carry, l2_reciprocal}),
    .q       ({l3_difference_sum, l3_difference_carry, l3_difference_low_carry, l3_reciprocal})
  );

  tile_scale scale (
    .difference_sum       (l3_difference_sum),
    .difference_carry     (l3_difference_carry),
    .difference_low_carry (l3_difference_low_carry),
    .reciprocal           (l3_reciprocal),
    .scaled_sum           (scaled_sum),
    .scaled_carry         (scaled_carry)
  );

  // STAGE L4
  logic [30:0] l4_scaled_sum;
  logic [30:0] l4_scaled_carry;

  gated_register #(
    .WIDTH (2 * 31)
  ) l4_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_l4),
    .d       ({scaled_sum, scaled_carry}),
    .q       ({l4_scaled_sum, l4_scaled_carry})
  );

  tile_clamp clamp (
    .scaled_sum   (l4_scaled_sum),
    .scaled_carry (l4_scaled_carry),
    .energy       (energy)
  );

endmodule
