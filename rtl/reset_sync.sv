// Reset synchronizer: asserts asynchronously, releases on the second rising edge, bypassed in scan test.
module reset_sync (
  input  logic clk,
  input  logic rst_n,          // raw, asynchronous
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
