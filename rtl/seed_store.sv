// Seed store: a two-port 256 x 16 SRAM, written by the window unit and read by stage F.
module seed_store (
  input  logic        clk,
  input  logic        scan_en,

  // PORT A, WRITE
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,

  // PORT B, READ
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        capture,          // load the read data register
  output logic [15:0] read_data
);

  logic [15:0] dout;

  // A_DOUT is left open because port A only writes.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x16_c2_bm_bist sram (
    .A_CLK       (clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_address),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        (16'hFFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // READ DATA REGISTER
  // Placed at the DOUT pins: the access time leaves no room for logic in front of it.
  gated_register #(
    .WIDTH (16)
  ) read_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture),
    .d       (dout),
    .q       (read_data)
  );

endmodule
