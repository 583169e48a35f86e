// Shower unfolder for one 4 x 16 trigger region: stream in, window sums, four tiles, stream out.
module alcor_suf
  import alcor_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  // TOWER STREAM
  input  logic [63:0] s_tower_tdata,
  input  logic        s_tower_tvalid,
  input  logic        s_tower_tlast,
  output logic        s_tower_tready,

  // RESULT STREAM
  output logic [31:0] m_result_tdata,
  output logic        m_result_tvalid,
  output logic        m_result_tlast,
  input  logic        m_result_tready,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

endmodule
