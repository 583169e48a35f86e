module kernel_table_miter #(
  parameter bit TEST_MODE_FREE = 1'b0,
  parameter bit RESET_OVER_EDGE = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode_in,
  input logic        kernel_rst_n,
  input logic        issue_valid,
  input logic [1:0]  issue_position,
  input logic [3:0]  issue_event,
  input logic [5:0]  issue_index,
  input logic [7:0]  issue_address,
  input logic        command_load,
  input logic        command_start,
  input logic        command_write,
  input logic [7:0]  command_address,
  input logic [47:0] command_data
);

  // COMPUTE RESET
  logic test_mode;
  logic compute_rst_n;

  assign test_mode = TEST_MODE_FREE ? test_mode_in : 1'b0;

  reset_sync u_compute_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (compute_rst_n)
  );

  // BOTH COPIES
  logic [1:0]       access_pending;
  logic [1:0]       access_done;
  logic [1:0]       enable;
  logic [1:0]       slot_valid;
  logic [1:0][1:0]  slot_position;
  logic [1:0][3:0]  slot_event;
  logic [1:0][1:0]  slot_column;
  logic [1:0][1:0]  slot_row;
  logic [1:0][1:0]  slot_sweep;
  logic [1:0]       slot_last;
  logic [1:0][47:0] kernel;
  logic [1:0]       seed_free;

  kernel_table u_original (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .kernel_rst_n    (kernel_rst_n),
    .issue_valid     (issue_valid),
    .issue_position  (issue_position),
    .issue_event     (issue_event),
    .issue_index     (issue_index),
    .issue_address   (issue_address),
    .command_load    (command_load),
    .command_start   (command_start),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .access_pending  (access_pending[0]),
    .access_done     (access_done[0]),
    .enable          (enable[0]),
    .slot_valid      (slot_valid[0]),
    .slot_position   (slot_position[0]),
    .slot_event      (slot_event[0]),
    .slot_column     (slot_column[0]),
    .slot_row        (slot_row[0]),
    .slot_sweep      (slot_sweep[0]),
    .slot_last       (slot_last[0]),
    .kernel          (kernel[0]),
    .seed_free       (seed_free[0])
  );

  kernel_table_mutant u_mutant (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .kernel_rst_n    (kernel_rst_n),
    .issue_valid     (issue_valid),
    .issue_position  (issue_position),
    .issue_event     (issue_event),
    .issue_index     (issue_index),
    .issue_address   (issue_address),
    .command_load    (command_load),
    .command_start   (command_start),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .access_pending  (access_pending[1]),
    .access_done     (access_done[1]),
    .enable          (enable[1]),
    .slot_valid      (slot_valid[1]),
    .slot_position   (slot_position[1]),
    .slot_event      (slot_event[1]),
    .slot_column     (slot_column[1]),
    .slot_row        (slot_row[1]),
    .slot_sweep      (slot_sweep[1]),
    .slot_last       (slot_last[1]),
    .kernel          (kernel[1]),
    .seed_free       (seed_free[1])
  );

  // RESET PULSES
  // The clock and the raw reset change only on the global clock, so a pulse can begin and end
  // between two rising clk edges. An edge in the step in which the reset falls is not counted,
  // because a flop without reset still loads its old input on that edge.
  logic clock_before = 1'b0;
  logic reset_before = 1'b0;
  logic edge_in_reset = 1'b0;

  always @($global_clock) begin
    clock_before <= clk;
    reset_before <= !rst_n;
    if (rst_n) begin
      edge_in_reset <= 1'b0;
    end else if (reset_before && clk && !clock_before) begin
      edge_in_reset <= 1'b1;
    end
  end

  always @* begin
    if (RESET_OVER_EDGE && rst_n && reset_before) begin
      assume (edge_in_reset);
    end
  end

  // The synchronizer's stages start at zero, so with test_mode at 0 both copies start in
  // reset. With test_mode free the raw reset must be low at the start instead.
  initial assume (!TEST_MODE_FREE || !rst_n);

  // EVERY OUTPUT AT EVERY STEP
  always @* begin
    assert (access_pending[0] == access_pending[1]);
    assert (access_done[0] == access_done[1]);
    assert (enable[0] == enable[1]);
    assert (slot_valid[0] == slot_valid[1]);
    assert (slot_position[0] == slot_position[1]);
    assert (slot_event[0] == slot_event[1]);
    assert (slot_column[0] == slot_column[1]);
    assert (slot_row[0] == slot_row[1]);
    assert (slot_sweep[0] == slot_sweep[1]);
    assert (slot_last[0] == slot_last[1]);
    assert (kernel[0] == kernel[1]);
    assert (seed_free[0] == seed_free[1]);
  end

endmodule
