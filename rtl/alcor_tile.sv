// One unfolding tile: 4 x ETA_ROWS seeds, their seed store and the four-stage update loop.
module alcor_tile
  import alcor_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,            // synchronized in the top
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  // TILE PLACE IN THE ROW
  input  logic                    edge_west,        // tile 0: no west neighbour
  input  logic                    edge_east,        // tile 3: no east neighbour

  // SEED WRITE BUS
  input  logic                    seed_write,
  input  logic [7:0]              seed_address,     // {event[3:0], column[1:0], row[1:0]}
  input  logic [15:0]             seed_data,

  // SLOT WORD
  input  logic                    enable,
  input  logic                    slot_valid,
  input  logic [1:0]              slot_position,
  input  logic [3:0]              slot_event,
  input  logic [1:0]              slot_column,
  input  logic [1:0]              slot_row,
  input  logic [1:0]              slot_sweep,
  input  logic                    slot_first,
  input  logic                    slot_last,
  input  logic [KERNEL_WIDTH-1:0] kernel,

  // EXCHANGE, WEST EDGE
  input  logic                    west_in_valid,    // tile t-1 column 3
  input  logic [1:0]              west_in_position,
  input  logic [1:0]              west_in_row,
  input  logic [15:0]             west_in_data,
  output logic                    west_out_valid,   // own column 0
  output logic [1:0]              west_out_position,
  output logic [1:0]              west_out_row,
  output logic [15:0]             west_out_data,

  // EXCHANGE, EAST EDGE
  input  logic                    east_in_valid,    // tile t+1 column 0
  input  logic [1:0]              east_in_position,
  input  logic [1:0]              east_in_row,
  input  logic [15:0]             east_in_data,
  output logic                    east_out_valid,   // own column 3
  output logic [1:0]              east_out_position,
  output logic [1:0]              east_out_row,
  output logic [15:0]             east_out_data,

  // RESULTS
  output logic                    result_valid,
  output logic [1:0]              result_position,
  output logic [15:0]             result_data
);

endmodule
