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

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_en && !test_mode),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_en && !test_mode),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
