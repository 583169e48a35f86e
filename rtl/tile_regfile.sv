// Register file of the tile: per position own seeds and both halos, one writer per entry, four read ports.
module tile_regfile
  import alcor_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  // OWN RESULTS
  input  logic        own_write,
  input  logic [1:0]  own_position,
  input  logic [1:0]  own_column,
  input  logic [1:0]  own_row,
  input  logic [15:0] own_data,

  // WEST HALO: COLUMN 3 OF THE WEST NEIGHBOUR
  input  logic        west_write,
  input  logic [1:0]  west_position,
  input  logic [1:0]  west_row,
  input  logic [15:0] west_data,

  // EAST HALO: COLUMN 0 OF THE EAST NEIGHBOUR
  input  logic        east_write,
  input  logic [1:0]  east_position,
  input  logic [1:0]  east_row,
  input  logic [15:0] east_data,

  // READ PORTS
  input  logic [1:0]  read_position,
  input  logic [1:0]  read_column,
  input  logic [1:0]  read_row,
  input  logic        read_west,                   // phi-1
  input  logic        read_east,                   // phi+1
  input  logic        read_south,                  // eta-1
  input  logic        read_north,                  // eta+1
  output logic [15:0] west_energy,
  output logic [15:0] east_energy,
  output logic [15:0] south_energy,
  output logic [15:0] north_energy
);

  logic [15:0] own_entry [POSITIONS][TILE_COLUMNS][ETA_ROWS];
  logic [15:0] west_entry [POSITIONS][ETA_ROWS];
  logic [15:0] east_entry [POSITIONS][ETA_ROWS];

  // STORAGE
  // Each entry is written by one port only, so its data input needs no multiplexer and its two
  // clock gates take the decoded write strobe.
  for (genvar p = 0; p < POSITIONS; p++) begin : position
    for (genvar r = 0; r < ETA_ROWS; r++) begin : row
      for (genvar c = 0; c < TILE_COLUMNS; c++) begin : column
        gated_register #(
          .WIDTH (16)
        ) own (
          .clk     (clk),
          .scan_en (scan_en),
          .enable  (own_write && own_position == 2'(p) && own_column == 2'(c) && own_row == 2'(r)),
          .d       (own_data),
          .q       (own_entry[p][c][r])
        );
      end

      gated_register #(
        .WIDTH (16)
      ) west (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (west_write && west_position == 2'(p) && west_row == 2'(r)),
        .d       (west_data),
        .q       (west_entry[p][r])
      );

      gated_register #(
        .WIDTH (16)
      ) east (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (east_write && east_position == 2'(p) && east_row == 2'(r)),
        .d       (east_data),
        .q       (east_entry[p][r])
      );
    end
  end

  // POSITION SELECT
  // All four reads of a slot are in one position, so this level is shared by the ports.
  logic [15:0] current_own [TILE_COLUMNS][ETA_ROWS];
  logic [15:0] current_west [ETA_ROWS];
  logic [15:0] current_east [ETA_ROWS];

  always_comb begin
    for (int r = 0; r < ETA_ROWS; r++) begin
      for (int c = 0; c < TILE_COLUMNS; c++) begin
        current_own[c][r] = own_entry[read_position][c][r];
      end
      current_west[r] = west_entry[read_position][r];
      current_east[r] = east_entry[read_position][r];
    end
  end

  // COLUMN SELECT
  // Each port spans only the entries it can read: column c for eta-1 and eta+1, columns 0 to 2
  // and the west halo for phi-1, columns 1 to 3 and the east halo for phi+1.
  logic [15:0] centre_column [ETA_ROWS];
  logic [15:0] west_column [ETA_ROWS];
  logic [15:0] east_column [ETA_ROWS];

  always_comb begin
    for (int r = 0; r < ETA_ROWS; r++) begin
      centre_column[r] = current_own[read_column][r];
      west_column[r] = current_west[r];
      for (int c = 1; c < TILE_COLUMNS; c++) begin
        if (read_column == 2'(c)) begin
          west_column[r] = current_own[c-1][r];
        end
      end
      east_column[r] = current_east[r];
      for (int c = 0; c < TILE_COLUMNS - 1; c++) begin
        if (read_column == 2'(c)) begin
          east_column[r] = current_own[c+1][r];
        end
      end
    end
  end

  // ROW SELECT
  // Row 0 has no eta-1 and the last row no eta+1 neighbour. Those selects fall on a legal entry,
  // and the read enable clears them.
  logic [15:0] west_value;
  logic [15:0] east_value;
  logic [15:0] south_value;
  logic [15:0] north_value;

  always_comb begin
    west_value = west_column[0];
    east_value = east_column[0];
    for (int r = 1; r < ETA_ROWS; r++) begin
      if (read_row == 2'(r)) begin
        west_value = west_column[r];
        east_value = east_column[r];
      end
    end
    south_value = centre_column[0];
    for (int r = 2; r < ETA_ROWS; r++) begin
      if (read_row == 2'(r)) begin
        south_value = centre_column[r-1];
      end
    end
    north_value = centre_column[1];
    for (int r = 1; r < ETA_ROWS - 1; r++) begin
      if (read_row == 2'(r)) begin
        north_value = centre_column[r+1];
      end
    end
  end

  // READ ENABLES
  assign west_energy = west_value & {16{read_west}};
  assign east_energy = east_value & {16{read_east}};
  assign south_energy = south_value & {16{read_south}};
  assign north_energy = north_value & {16{read_north}};

endmodule
