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

  logic macro_clk;

  // Clock gate
  // The macro draws its clock-pin energy on every edge, whether or not the
  // macro is enabled, so its clock runs only in the cycles that access it.
  dme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_mode(test_mode),
    .gclk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(ce && !test_mode),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
