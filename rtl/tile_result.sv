// Result register of the tile: the seed energy of every last-sweep slot, flagged for one cycle.
module tile_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // STAGE L4
  input  logic        l4_valid,
  input  logic [1:0]  l4_position,
  input  logic        l4_last_sweep,
  input  logic [15:0] energy,

  // RESULT
  output logic        result_valid,
  output logic [1:0]  result_position,
  output logic [15:0] result_data
);

  logic result_load;

  assign result_load = advance & l4_valid & l4_last_sweep;

  // The flag is loaded in every cycle, so it falls after one cycle even when a stall follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  gated_register #(
    .WIDTH (18)
  ) result_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (result_load),
    .d       ({l4_position, energy}),
    .q       ({result_position, result_data})
  );

endmodule
