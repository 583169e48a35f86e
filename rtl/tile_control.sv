// Slot control of the tile: stage F decode, the valid chain and the slot fields of L1 to L4.
module tile_control
  import alcor_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // STAGE I
  input  logic                    i_edge_west,
  input  logic                    i_edge_east,
  input  logic                    i_enable,
  input  logic                    i_valid,
  input  logic [1:0]              i_position,
  input  logic [1:0]              i_column,
  input  logic [1:0]              i_row,
  input  logic [1:0]              i_sweep,
  input  logic                    i_last,
  input  logic [KERNEL_WIDTH-1:0] i_kernel,

  // STAGE LOADS
  output logic                    advance,
  output logic                    load_l1,
  output logic                    load_l2,
  output logic                    load_l3,
  output logic                    load_l4,

  // STAGE L1: REGISTER FILE READ
  output logic [1:0]              l1_position,
  output logic [1:0]              l1_column,
  output logic [1:0]              l1_row,
  output logic                    l1_read_west,       // phi-1
  output logic                    l1_read_east,       // phi+1
  output logic                    l1_read_south,      // eta-1
  output logic                    l1_read_north,      // eta+1
  output logic [KERNEL_WIDTH-1:0] l1_kernel,

  // STAGE L4: WRITE AND SEND
  output logic                    l4_valid,
  output logic [1:0]              l4_position,
  output logic [1:0]              l4_column,
  output logic [1:0]              l4_row,
  output logic                    l4_last_sweep,
  output logic                    l4_last_slot
);

  localparam logic [1:0] LAST_COLUMN = 2'(TILE_COLUMNS - 1);
  localparam logic [1:0] LAST_ROW = 2'(ETA_ROWS - 1);
  localparam logic [1:0] LAST_SWEEP = 2'(SWEEPS - 1);

  // Every stage moves on the registered global enable, so all tiles hold together.
  assign advance = i_enable;

  // VALID CHAIN
  logic f_valid;
  logic l1_valid;
  logic l2_valid;
  logic l3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
    end else if (advance) begin
      f_valid <= i_valid;
      l1_valid <= f_valid;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
      l4_valid <= l3_valid;
    end
  end

  assign load_l1 = advance & f_valid;
  assign load_l2 = advance & l1_valid;
  assign load_l3 = advance & l2_valid;
  assign load_l4 = advance & l3_valid;

  // STAGE F
  logic [1:0]              f_position;
  logic [1:0]              f_column;
  logic [1:0]              f_row;
  logic [1:0]              f_sweep;
  logic                    f_last;
  logic [KERNEL_WIDTH-1:0] f_kernel;

  gated_register #(
    .WIDTH (9 + KERNEL_WIDTH)
  ) f_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & i_valid),
    .d       ({i_position, i_column, i_row, i_sweep, i_last, i_kernel}),
    .q       ({f_position, f_column, f_row, f_sweep, f_last, f_kernel})
  );

  // NEIGHBOUR READ ENABLES
  // A neighbour reads 0 unless it holds a value of this event: eta-1, phi-1 and the east halo are
  // updated earlier in the same sweep, eta+1, phi+1 and the west halo only from the second sweep.
  logic f_later_sweep;
  logic f_read_west;
  logic f_read_east;
  logic f_read_south;
  logic f_read_north;
  logic f_last_sweep;

  assign f_later_sweep = (f_sweep != 2'd0);
  assign f_read_west = (f_column != 2'd0) | (~i_edge_west & f_later_sweep);
  assign f_read_east = (f_column != LAST_COLUMN) ? f_later_sweep : ~i_edge_east;
  assign f_read_south = (f_row != 2'd0);
  assign f_read_north = (f_row != LAST_ROW) & f_later_sweep;
  assign f_last_sweep = (f_sweep == LAST_SWEEP);

  // STAGE L1
  logic l1_last_sweep;
  logic l1_last_slot;

  gated_register #(
    .WIDTH (12 + KERNEL_WIDTH)
  ) l1_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_l1),
    .d       ({f_position, f_column, f_row, f_last_sweep, f_last,
               f_read_west, f_read_east, f_read_south, f_read_north, f_kernel}),
    .q       ({l1_position, l1_column, l1_row, l1_last_sweep, l1_last_slot,
               l1_read_west, l1_read_east, l1_read_south, l1_read_north, l1_kernel})
  );

  // STAGES L2 TO L4
  logic [1:0] l2_position;
  logic [1:0] l2_column;
  logic [1:0] l2_row;
  logic       l2_last_sweep;
  logic       l2_last_slot;
  logic [1:0] l3_position;
  logic [1:0] l3_column;
  logic [1:0] l3_row;
  logic       l3_last_sweep;
  logic       l3_last_slot;

  gated_register #(
    .WIDTH (8)
  ) l2_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_l2),
    .d       ({l1_position, l1_column, l1_row, l1_last_sweep, l1_last_slot}),
    .q       ({l2_position, l2_column, l2_row, l2_last_sweep, l2_last_slot})
  );

  gated_register #(
    .WIDTH (8)
  ) l3_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_l3),
    .d       ({l2_position, l2_column, l2_row, l2_last_sweep, l2_last_slot}),
    .q       ({l3_position, l3_column, l3_row, l3_last_sweep, l3_last_slot})
  );

  gated_register #(
    .WIDTH (8)
  ) l4_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_l4),
    .d       ({l3_position, l3_column, l3_row, l3_last_sweep, l3_last_slot}),
    .q       ({l4_position, l4_column, l4_row, l4_last_sweep, l4_last_slot})
  );

endmodule
