// One unfolding tile: 4 x ETA_ROWS seeds, their seed store and the four-stage update loop.
module alcor_tile
  import alcor_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,            // synchronized in the top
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

  // Signal prefixes name the pipeline stage that holds the register: I at the pins, F for the seed
  // read, L1 to L4 for the update loop.

  // The flow stitches the scan chains.
  assign scan_out = 2'b00;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_in;
  assign unused_scan_in = scan_in[0] ^ scan_in[1];
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE I
  logic                    i_edge_west;
  logic                    i_edge_east;
  logic                    i_seed_write;
  logic [7:0]              i_seed_address;
  logic [15:0]             i_seed_data;
  logic                    i_enable;
  logic                    i_valid;
  logic [1:0]              i_position;
  logic [3:0]              i_event;
  logic [1:0]              i_column;
  logic [1:0]              i_row;
  logic [1:0]              i_sweep;
  logic                    i_last;
  logic [KERNEL_WIDTH-1:0] i_kernel;

  tile_input pins (
    .clk            (clk),
    .rst_n          (rst_n),
    .edge_west      (edge_west),
    .edge_east      (edge_east),
    .seed_write     (seed_write),
    .seed_address   (seed_address),
    .seed_data      (seed_data),
    .enable         (enable),
    .slot_valid     (slot_valid),
    .slot_position  (slot_position),
    .slot_event     (slot_event),
    .slot_column    (slot_column),
    .slot_row       (slot_row),
    .slot_sweep     (slot_sweep),
    .slot_last      (slot_last),
    .kernel         (kernel),
    .i_edge_west    (i_edge_west),
    .i_edge_east    (i_edge_east),
    .i_seed_write   (i_seed_write),
    .i_seed_address (i_seed_address),
    .i_seed_data    (i_seed_data),
    .i_enable       (i_enable),
    .i_valid        (i_valid),
    .i_position     (i_position),
    .i_event        (i_event),
    .i_column       (i_column),
    .i_row          (i_row),
    .i_sweep        (i_sweep),
    .i_last         (i_last),
    .i_kernel       (i_kernel)
  );

  // SLOT CONTROL
  logic                    advance;
  logic                    load_l1;
  logic                    load_l2;
  logic                    load_l3;
  logic                    load_l4;
  logic [1:0]              l1_position;
  logic [1:0]              l1_column;
  logic [1:0]              l1_row;
  logic                    l1_read_west;
  logic                    l1_read_east;
  logic                    l1_read_south;
  logic                    l1_read_north;
  logic [KERNEL_WIDTH-1:0] l1_kernel;
  logic                    l4_valid;
  logic [1:0]              l4_position;
  logic [1:0]              l4_column;
  logic [1:0]              l4_row;
  logic                    l4_last_sweep;
  logic                    l4_last_slot;

  tile_control control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .i_edge_west   (i_edge_west),
    .i_edge_east   (i_edge_east),
    .i_enable      (i_enable),
    .i_valid       (i_valid),
    .i_position    (i_position),
    .i_column      (i_column),
    .i_row         (i_row),
    .i_sweep       (i_sweep),
    .i_last        (i_last),
    .i_kernel      (i_kernel),
    .advance       (advance),
    .load_l1       (load_l1),
    .load_l2       (load_l2),
    .load_l3       (load_l3),
    .load_l4       (load_l4),
    .l1_position   (l1_position),
    .l1_column     (l1_column),
    .l1_row        (l1_row),
    .l1_read_west  (l1_read_west),
    .l1_read_east  (l1_read_east),
    .l1_read_south (l1_read_south),
    .l1_read_north (l1_read_north),
    .l1_kernel     (l1_kernel),
    .l4_valid      (l4_valid),
    .l4_position   (l4_position),
    .l4_column     (l4_column),
    .l4_row        (l4_row),
    .l4_last_sweep (l4_last_sweep),
    .l4_last_slot  (l4_last_slot)
  );

  // SEED STORE
  // The read address is sampled on the edge that moves the slot from I to F, and the data is
  // captured at the end of F. DOUT holds while no read is made, so a stall keeps S.
  logic [15:0] l1_seed;

  seed_store seeds (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (i_seed_write),
    .write_address (i_seed_address),
    .write_data    (i_seed_data),
    .read          (i_valid & advance),
    .read_address  ({i_event, i_column, i_row}),
    .capture       (load_l1),
    .read_data     (l1_seed)
  );

  // REGISTER FILE
  // The last slot of an event writes only its result, so a position can take the next event at
  // once. A slot reads in L1 four cycles after the previous slot of its position wrote in L4.
  logic [15:0] energy;
  logic        west_halo_write;
  logic [1:0]  west_halo_position;
  logic [1:0]  west_halo_row;
  logic [15:0] west_halo_data;
  logic        east_halo_write;
  logic [1:0]  east_halo_position;
  logic [1:0]  east_halo_row;
  logic [15:0] east_halo_data;
  logic [15:0] l1_west_energy;
  logic [15:0] l1_east_energy;
  logic [15:0] l1_south_energy;
  logic [15:0] l1_north_energy;

  tile_regfile regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .own_write     (advance & l4_valid & ~l4_last_slot),
    .own_position  (l4_position),
    .own_column    (l4_column),
    .own_row       (l4_row),
    .own_data      (energy),
    .west_write    (west_halo_write),
    .west_position (west_halo_position),
    .west_row      (west_halo_row),
    .west_data     (west_halo_data),
    .east_write    (east_halo_write),
    .east_position (east_halo_position),
    .east_row      (east_halo_row),
    .east_data     (east_halo_data),
    .read_position (l1_position),
    .read_column   (l1_column),
    .read_row      (l1_row),
    .read_west     (l1_read_west),
    .read_east     (l1_read_east),
    .read_south    (l1_read_south),
    .read_north    (l1_read_north),
    .west_energy   (l1_west_energy),
    .east_energy   (l1_east_energy),
    .south_energy  (l1_south_energy),
    .north_energy  (l1_north_energy)
  );

  // UPDATE UNIT
  tile_update update (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_l2      (load_l2),
    .load_l3      (load_l3),
    .load_l4      (load_l4),
    .west_energy  (l1_west_energy),
    .east_energy  (l1_east_energy),
    .south_energy (l1_south_energy),
    .north_energy (l1_north_energy),
    .kernel       (l1_kernel),
    .seed         (l1_seed),
    .energy       (energy)
  );

  // EXCHANGE
  tile_exchange exchange (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .l4_valid           (l4_valid),
    .l4_position        (l4_position),
    .l4_column          (l4_column),
    .l4_row             (l4_row),
    .l4_last_sweep      (l4_last_sweep),
    .energy             (energy),
    .west_in_valid      (west_in_valid),
    .west_in_position   (west_in_position),
    .west_in_row        (west_in_row),
    .west_in_data       (west_in_data),
    .west_out_valid     (west_out_valid),
    .west_out_position  (west_out_position),
    .west_out_row       (west_out_row),
    .west_out_data      (west_out_data),
    .east_in_valid      (east_in_valid),
    .east_in_position   (east_in_position),
    .east_in_row        (east_in_row),
    .east_in_data       (east_in_data),
    .east_out_valid     (east_out_valid),
    .east_out_position  (east_out_position),
    .east_out_row       (east_out_row),
    .east_out_data      (east_out_data),
    .west_halo_write    (west_halo_write),
    .west_halo_position (west_halo_position),
    .west_halo_row      (west_halo_row),
    .west_halo_data     (west_halo_data),
    .east_halo_write    (east_halo_write),
    .east_halo_position (east_halo_position),
    .east_halo_row      (east_halo_row),
    .east_halo_data     (east_halo_data)
  );

  // RESULT
  tile_result result (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .l4_valid        (l4_valid),
    .l4_position     (l4_position),
    .l4_last_sweep   (l4_last_sweep),
    .energy          (energy),
    .result_valid    (result_valid),
    .result_position (result_position),
    .result_data     (result_data)
  );

endmodule
