// Carry-select block of the hybrid adder: Brent-Kung carries for both carry-in values, picked by the real one.
module carry_select_block #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] generate_bit,
  input  logic [WIDTH-1:0] propagate_bit,
  input  logic             carry_in,
  output logic [WIDTH-1:0] carry                     // carry out of each bit
);

  // The up-sweep combines bit i with bit i - 2^level where bit i + 1 is a multiple of 2^(level+1).
  // The down-sweep then fills in the bits between, from the widest span down.
  localparam int LEVELS = $clog2(WIDTH);
  localparam int STEPS = 2 * LEVELS - 1;

  logic [WIDTH-1:0] group_generate [STEPS+1];
  logic [WIDTH-1:0] group_propagate [STEPS+1];

  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  // BRENT-KUNG PREFIX
  for (genvar step = 0; step < STEPS; step++) begin : prefix_step
    localparam int SPAN = (step < LEVELS) ? (1 << step) : (1 << (STEPS - 1 - step));
    localparam bit DOWN = (step >= LEVELS);
    for (genvar i = 0; i < WIDTH; i++) begin : position
      localparam bit UP_NODE = ((i + 1) % (2 * SPAN) == 0);
      localparam bit DOWN_NODE = ((i + 1) % (2 * SPAN) == SPAN) && (i + 1 > 2 * SPAN);
      if (DOWN ? DOWN_NODE : UP_NODE) begin : combine
        assign group_generate[step+1][i] = group_generate[step][i] | (group_propagate[step][i] & group_generate[step][i-SPAN]);
        assign group_propagate[step+1][i] = group_propagate[step][i] & group_propagate[step][i-SPAN];
      end else begin : pass
        assign group_generate[step+1][i] = group_generate[step][i];
        assign group_propagate[step+1][i] = group_propagate[step][i];
      end
    end
  end

  // SELECT
  logic [WIDTH-1:0] carry_if_clear;
  logic [WIDTH-1:0] carry_if_set;

  assign carry_if_clear = group_generate[STEPS];
  assign carry_if_set = group_generate[STEPS] | group_propagate[STEPS];
  assign carry = carry_in ? carry_if_set : carry_if_clear;

endmodule
