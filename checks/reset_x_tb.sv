`timescale 1ns/1ps

module reset_x_tb;

  parameter int RESET_CLK_CYCLES = 40;      // minimum low time of either reset
  parameter int RESET_AXIL_CYCLES = 20;
  parameter int SETTLE_CYCLES = 4;          // axil_clk cycles from the release to the first check
  parameter int CHECK_CYCLES = 200;         // clk cycles checked after each release

  localparam real CLK_PERIOD = 7.5;
  localparam real AXIL_PERIOD = 14.99;
  localparam real RESET_NS = RESET_CLK_CYCLES * CLK_PERIOD > RESET_AXIL_CYCLES * AXIL_PERIOD ?
                             RESET_CLK_CYCLES * CLK_PERIOD : RESET_AXIL_CYCLES * AXIL_PERIOD;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The fabric clock starts a third of a period late, so no edge of the two clocks meets.
  initial begin
    #(AXIL_PERIOD / 3);
    forever #(AXIL_PERIOD / 2) axil_clk = ~axil_clk;
  end

  // IDLE INPUTS
  wire        test_mode = 1'b0;
  wire        scan_en = 1'b0;
  wire [9:0]  scan_in = '0;
  wire [63:0] s_tower_tdata = '0;
  wire        s_tower_tvalid = 1'b0;
  wire        s_tower_tlast = 1'b0;
  wire        m_result_tready = 1'b1;
  wire [11:0] s_axil_awaddr = '0;
  wire        s_axil_awvalid = 1'b0;
  wire [31:0] s_axil_wdata = '0;
  wire [3:0]  s_axil_wstrb = '0;
  wire        s_axil_wvalid = 1'b0;
  wire        s_axil_bready = 1'b1;
  wire [11:0] s_axil_araddr = '0;
  wire        s_axil_arvalid = 1'b0;
  wire        s_axil_rready = 1'b1;

  // OUTPUTS
  wire [9:0]  scan_out;
  wire        s_tower_tready;
  wire [31:0] m_result_tdata;
  wire        m_result_tvalid;
  wire        m_result_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;

  alcor_suf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_tower_tdata   (s_tower_tdata),
    .s_tower_tvalid  (s_tower_tvalid),
    .s_tower_tlast   (s_tower_tlast),
    .s_tower_tready  (s_tower_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tlast  (m_result_tlast),
    .m_result_tready (m_result_tready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  // UNKNOWN CONTROL OUTPUTS
  localparam int OUTPUTS = 11;

  string output_names [OUTPUTS] = '{"s_tower_tready", "m_result_tvalid", "m_result_tlast", "s_axil_awready",
                                    "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
                                    "s_axil_rvalid", "s_axil_rresp", "scan_out"};
  string reported_phase [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int unknowns = 0;
  int checks = 0;

  task automatic check_outputs(input string phase);
    logic [OUTPUTS-1:0] unknown;
    unknown = {$isunknown(scan_out), $isunknown(s_axil_rresp), $isunknown(s_axil_rvalid),
               $isunknown(s_axil_arready), $isunknown(s_axil_bresp), $isunknown(s_axil_bvalid),
               $isunknown(s_axil_wready), $isunknown(s_axil_awready), $isunknown(m_result_tlast),
               $isunknown(m_result_tvalid), $isunknown(s_tower_tready)};
    checks++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        unknowns++;
        unknown_cycles[index]++;
        if (reported_phase[index] != phase) begin
          $display("UNKNOWN %s: %s first at %0.3f ns (scan_out %b)", phase, output_names[index], $realtime,
                   scan_out);
          reported_phase[index] = phase;
        end
      end
    end
  endtask

  // Outputs are sampled on the falling edge of clk, which is at least twice as often as
  // the fabric clock, so every cycle of both domains is seen.
  task automatic check_after_release(input string phase);
    repeat (SETTLE_CYCLES) @(posedge axil_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs(phase);
    end
  endtask

  // RESET SEQUENCE
  // Each reset is asserted and released away from the clock edges of both domains, and the
  // outputs are checked from three clk cycles after the assertion on. The fault define
  // drives the fabric reset to X instead of low, so that the fabric side stays unknown.
  task automatic pulse(input string phase, input logic compute, input logic fabric);
    realtime asserted;
    #(CLK_PERIOD * 3.3);
    asserted = $realtime;
    if (compute) rst_n = 1'b0;
`ifdef RESET_X_FAULT
    if (fabric) axil_rst_n = 1'bx;
`else
    if (fabric) axil_rst_n = 1'b0;
`endif
    repeat (3) @(posedge clk);
    while ($realtime + CLK_PERIOD < asserted + RESET_NS) begin
      @(negedge clk);
      check_outputs({phase, ", in reset"});
    end
    #(asserted + RESET_NS - $realtime);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    check_after_release(phase);
  endtask

  int unknown_at_start = 0;

  initial begin
    $display("reset length %0.2f ns (%0d clk and %0d axil_clk cycles)", RESET_NS, RESET_CLK_CYCLES,
             RESET_AXIL_CYCLES);

    // The start state must be unknown, or the check proves nothing.
    repeat (10) @(negedge clk);
    unknown_at_start = $isunknown({s_tower_tready, m_result_tvalid, m_result_tlast, s_axil_awready,
                                   s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                                   s_axil_rvalid, s_axil_rresp});
    $display("control outputs unknown before the first reset: %s", unknown_at_start ? "yes" : "no");

    pulse("both from unknown", 1'b1, 1'b1);
    pulse("rst_n alone", 1'b1, 1'b0);
    pulse("axil_rst_n alone", 1'b0, 1'b1);

    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_cycles[index] > 0)
        $display("%s unknown in %0d of %0d checked cycles", output_names[index], unknown_cycles[index], checks);
    $display("%0d cycles checked, %0d unknown outputs", checks, unknowns);
    if (unknowns == 0 && unknown_at_start && checks >= 3 * CHECK_CYCLES)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
