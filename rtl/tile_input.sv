// Stage I: every tile input registered at the pins, loaded in every cycle.
module tile_input
  import alcor_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // PINS
  input  logic                    edge_west,
  input  logic                    edge_east,
  input  logic                    seed_write,
  input  logic [7:0]              seed_address,
  input  logic [15:0]             seed_data,
  input  logic                    enable,
  input  logic                    slot_valid,
  input  logic [1:0]              slot_position,
  input  logic [3:0]              slot_event,
  input  logic [1:0]              slot_column,
  input  logic [1:0]              slot_row,
  input  logic [1:0]              slot_sweep,
  input  logic                    slot_last,
  input  logic [KERNEL_WIDTH-1:0] kernel,

  // STAGE I
  output logic                    i_edge_west,
  output logic                    i_edge_east,
  output logic                    i_seed_write,
  output logic [7:0]              i_seed_address,
  output logic [15:0]             i_seed_data,
  output logic                    i_enable,
  output logic                    i_valid,
  output logic [1:0]              i_position,
  output logic [3:0]              i_event,
  output logic [1:0]              i_column,
  output logic [1:0]              i_row,
  output logic [1:0]              i_sweep,
  output logic                    i_last,
  output logic [KERNEL_WIDTH-1:0] i_kernel
);

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_seed_write <= 1'b0;
      i_enable <= 1'b0;
      i_valid <= 1'b0;
    end else begin
      i_seed_write <= seed_write;
      i_enable <= enable;
      i_valid <= slot_valid;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    i_edge_west <= edge_west;
    i_edge_east <= edge_east;
    i_seed_address <= seed_address;
    i_seed_data <= seed_data;
    i_position <= slot_position;
    i_event <= slot_event;
    i_column <= slot_column;
    i_row <= slot_row;
    i_sweep <= slot_sweep;
    i_last <= slot_last;
    i_kernel <= kernel;
  end

endmodule
