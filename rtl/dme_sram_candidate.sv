// Lane candidate store, 128 x 64 with one read and one masked write port
module dme_sram_candidate (
  input  logic clk,
  input  logic test_mode,
  input  logic read_en,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_en,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Port clock gates
  // The macro draws its clock-pin energy on every edge, whether or not the
  // port is enabled, so each port's clock runs only in the cycles that use it.
  dme_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_en),
    .test_mode(test_mode),
    .gclk(read_clk)
  );

  dme_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_en),
    .test_mode(test_mode),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_en && !test_mode),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_en && !test_mode),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
