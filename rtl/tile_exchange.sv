// Edge exchange: own column results out to both neighbours, their results in for the halo entries.
module tile_exchange
  import alcor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // STAGE L4
  input  logic        l4_valid,
  input  logic [1:0]  l4_position,
  input  logic [1:0]  l4_column,
  input  logic [1:0]  l4_row,
  input  logic        l4_last_sweep,
  input  logic [15:0] energy,

  // WEST EDGE
  input  logic        west_in_valid,
  input  logic [1:0]  west_in_position,
  input  logic [1:0]  west_in_row,
  input  logic [15:0] west_in_data,
  output logic        west_out_valid,
  output logic [1:0]  west_out_position,
  output logic [1:0]  west_out_row,
  output logic [15:0] west_out_data,

  // EAST EDGE
  input  logic        east_in_valid,
  input  logic [1:0]  east_in_position,
  input  logic [1:0]  east_in_row,
  input  logic [15:0] east_in_data,
  output logic        east_out_valid,
  output logic [1:0]  east_out_position,
  output logic [1:0]  east_out_row,
  output logic [15:0] east_out_data,

  // HALO WRITES
  output logic        west_halo_write,
  output logic [1:0]  west_halo_position,
  output logic [1:0]  west_halo_row,
  output logic [15:0] west_halo_data,
  output logic        east_halo_write,
  output logic [1:0]  east_halo_position,
  output logic [1:0]  east_halo_row,
  output logic [15:0] east_halo_data
);

  // Column 3 of the last sweep is not sent: its position may already hold the next event when the
  // value would land in the east neighbour's halo.
  logic west_send;
  logic east_send;

  assign west_send = l4_valid & (l4_column == 2'd0);
  assign east_send = l4_valid & (l4_column == 2'(TILE_COLUMNS - 1)) & ~l4_last_sweep;

  // VALID FLAGS
  // Both sides load only when the tiles advance, so a flag held through a stall is taken once.
  logic west_received;
  logic east_received;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_out_valid <= 1'b0;
      east_out_valid <= 1'b0;
      west_received <= 1'b0;
      east_received <= 1'b0;
    end else if (advance) begin
      west_out_valid <= west_send;
      east_out_valid <= east_send;
      west_received <= west_in_valid;
      east_received <= east_in_valid;
    end
  end

  // OUT REGISTERS
  gated_register #(
    .WIDTH (20)
  ) west_out_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & west_send),
    .d       ({l4_position, l4_row, energy}),
    .q       ({west_out_position, west_out_row, west_out_data})
  );

  gated_register #(
    .WIDTH (20)
  ) east_out_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & east_send),
    .d       ({l4_position, l4_row, energy}),
    .q       ({east_out_position, east_out_row, east_out_data})
  );

  // IN REGISTERS
  // A received value is written to its halo entry at the next edge on which the tiles advance.
  gated_register #(
    .WIDTH (20)
  ) west_in_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & west_in_valid),
    .d       ({west_in_position, west_in_row, west_in_data}),
    .q       ({west_halo_position, west_halo_row, west_halo_data})
  );

  gated_register #(
    .WIDTH (20)
  ) east_in_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & east_in_valid),
    .d       ({east_in_position, east_in_row, east_in_data}),
    .q       ({east_halo_position, east_halo_row, east_halo_data})
  );

  assign west_halo_write = advance & west_received;
  assign east_halo_write = advance & east_received;

endmodule
