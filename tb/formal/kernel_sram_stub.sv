// Stand-in for the kernel SRAM macro in the equivalence proof, a fixed function of the pins.
module kernel_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  always_ff @(posedge clk) begin
    if (enable && read) begin
      read_data <= write_data ^ {40'd0, address} ^ {47'd0, write};
    end
  end

endmodule
