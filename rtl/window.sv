// Window unit: 3x3 seed sums from two rows of tower history, queued and written to each tile's seed store.
module window
  import alcor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT FROM THE PORT REGISTER
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [2:0]  beat_row,
  input  logic [4:0]  beat_column,
  input  logic [3:0]  beat_slot,
  input  logic        beat_event_end,

  // SEED WRITE BUS, ONE PER TILE
  output logic [TILES-1:0]       seed_write,
  output logic [TILES-1:0][7:0]  seed_address,
  output logic [TILES-1:0][15:0] seed_data,

  // EVENT COMPLETE IN THE SEED STORES
  output logic        event_ready
);

  localparam int HISTORY_BEATS = 2 * FRAME_COLUMNS / LANES;   // two rows of towers
  localparam int ROW_OFFSET = FRAME_COLUMNS / LANES;           // whole beats in one row

  // TOWER HISTORY
  // Beat b - k sits in history[k - 1]. A row is 4.5 beats, so the tower one row up comes from
  // history[3] for lanes 2 and 3 and from history[4] for lanes 0 and 1.
  logic [HISTORY_BEATS-1:0][LANES-1:0][15:0] history;
  logic [LANES-1:0][15:0] tower;
  logic [LANES-1:0][15:0] tower_up;
  logic [LANES-1:0][15:0] tower_up_two;

  assign tower = beat_data;

  gated_register #(
    .WIDTH ($bits(history))
  ) u_history (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (beat_valid),
    .d       ({history[HISTORY_BEATS-2:0], beat_data}),
    .q       (history)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane >= 2) begin
        tower_up[lane] = history[ROW_OFFSET - 1][lane - 2];
      end else begin
        tower_up[lane] = history[ROW_OFFSET][lane + 2];
      end
      tower_up_two[lane] = history[HISTORY_BEATS - 1][lane];
    end
  end

  // VERTICAL SUMS
  logic [LANES-1:0][17:0] vertical;
  logic [1:0][17:0]       vertical_previous;       // lanes 2 and 3 of the beat before
  logic                   vertical_valid;
  logic [2:0]             vertical_row;
  logic [4:0]             vertical_column;
  logic [3:0]             vertical_slot;
  logic                   vertical_event_end;

  logic [LANES-1:0][17:0] vertical_sum;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      vertical_sum[lane] = 18'(tower[lane]) + 18'(tower_up[lane]) + 18'(tower_up_two[lane]);
    end
  end

  gated_register #(
    .WIDTH ($bits(vertical) + $bits(vertical_previous) + 12)
  ) u_vertical (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (beat_valid),
    .d       ({vertical_sum, vertical[3:2], beat_row, beat_column, beat_slot}),
    .q       ({vertical, vertical_previous, vertical_row, vertical_column, vertical_slot})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
      vertical_event_end <= 1'b0;
    end else begin
      vertical_valid <= beat_valid;
      vertical_event_end <= beat_valid & beat_event_end;
    end
  end

  // HORIZONTAL SUMS
  logic [LANES+1:0][17:0] vertical_line;             // columns c - 2 to c + 3 for lane 0 at c
  logic [LANES-1:0][15:0] seed_sum;
  logic [LANES-1:0]       lane_seed;
  logic [LANES-1:0][1:0]  lane_tile;
  logic [LANES-1:0][1:0]  lane_tile_column;
  logic [LANES-1:0][1:0]  lane_tile_row;

  assign vertical_line = {vertical, vertical_previous};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [19:0] horizontal;
      logic [4:0]  lane_column;
      logic [2:0]  lane_row;
      logic [3:0]  phi;
      horizontal = 20'(vertical_line[lane]) + 20'(vertical_line[lane + 1]) + 20'(vertical_line[lane + 2]);
      seed_sum[lane] = (horizontal > 20'hFFFF) ? 16'hFFFF : horizontal[15:0];

      // seed (eta, phi) = (row - 2, column - 2) of the lane's tower
      lane_column = vertical_column + 5'(lane);
      lane_row = vertical_row;
      phi = 4'(lane_column - 5'd2);
      lane_seed[lane] = vertical_valid & (lane_row >= 3'd2) & (lane_column >= 5'd2) & (lane_column < 5'(FRAME_COLUMNS));
      lane_tile[lane] = phi[3:2];
      lane_tile_column[lane] = phi[1:0];
      lane_tile_row[lane] = 2'(lane_row - 3'd2);
    end
  end

  // WRITE QUEUES
  // One entry per tile column: a row brings at most one sum per column, and the entry drains
  // before the next row's sum for it arrives, at least four beats later. A lane that loads an
  // entry in the cycle it drains wins, so nothing is lost even then.
  logic [TILES-1:0][TILE_COLUMNS-1:0]       entry_valid;
  logic [TILES-1:0][TILE_COLUMNS-1:0][15:0] entry_data;
  logic [TILES-1:0][TILE_COLUMNS-1:0][1:0]  entry_row;
  logic [TILES-1:0][TILE_COLUMNS-1:0][3:0]  entry_slot;
  logic [TILES-1:0][TILE_COLUMNS-1:0]       entry_load;
  logic [TILES-1:0][TILE_COLUMNS-1:0][15:0] load_data;
  logic [TILES-1:0][TILE_COLUMNS-1:0][1:0]  load_row;
  logic [TILES-1:0][TILE_COLUMNS-1:0]       entry_drain;
  logic [TILES-1:0]                         tile_drain;
  logic [TILES-1:0][1:0]                    drain_column;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        entry_load[tile][column] = 1'b0;
        load_data[tile][column] = seed_sum[0];
        load_row[tile][column] = lane_tile_row[0];
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_seed[lane] && lane_tile[lane] == 2'(tile) && lane_tile_column[lane] == 2'(column)) begin
            entry_load[tile][column] = 1'b1;
            load_data[tile][column] = seed_sum[lane];
            load_row[tile][column] = lane_tile_row[lane];
          end
        end
      end
    end
  end

  // lowest valid column drains first
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_drain[tile] = |entry_valid[tile];
      drain_column[tile] = '0;
      for (int column = TILE_COLUMNS - 1; column >= 0; column--) begin
        if (entry_valid[tile][column]) begin
          drain_column[tile] = 2'(column);
        end
      end
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        entry_drain[tile][column] = tile_drain[tile] && drain_column[tile] == 2'(column);
      end
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column
      gated_register #(
        .WIDTH (22)
      ) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (entry_load[tile][column]),
        .d       ({load_data[tile][column], load_row[tile][column], vertical_slot}),
        .q       ({entry_data[tile][column], entry_row[tile][column], entry_slot[tile][column]})
      );
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_drain) | entry_load;
    end
  end

  // WRITE BUS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_write <= '0;
      seed_address <= '0;
      seed_data <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        seed_write[tile] <= tile_drain[tile];
        seed_address[tile] <= {entry_slot[tile][drain_column[tile]], drain_column[tile], entry_row[tile][drain_column[tile]]};
        seed_data[tile] <= entry_data[tile][drain_column[tile]];
      end
    end
  end

  // EVENT COMPLETE
  // The last beat's sums are complete once every queue and write bus is empty; the tile's input
  // register writes the last one in the cycle after the bus.
  logic end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      event_ready <= 1'b0;
    end else begin
      event_ready <= 1'b0;
      if (vertical_event_end) begin
        end_pending <= 1'b1;
      end else if (end_pending && entry_valid == '0 && seed_write == '0) begin
        end_pending <= 1'b0;
        event_ready <= 1'b1;
      end
    end
  end

endmodule
