// Register without reset whose flops are clocked in groups of eight through their own clock gates.
module gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP = 8;                            // kit fanout limit, clock nets included
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // Groups are balanced, so no gate is left with a single flop.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LOW = g * WIDTH / GROUPS;
    localparam int HIGH = (g + 1) * WIDTH / GROUPS - 1;

    logic                gated_clk;
    logic [HIGH:LOW]     stored;

    clock_gate gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = stored;
  end

endmodule
