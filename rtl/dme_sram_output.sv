// Packer output buffer, 64 x 256 single port
module dme_sram_output (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(ce && !test_mode),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
