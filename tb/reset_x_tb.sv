// Four-state reset bench for the control outputs
`timescale 1ns/1ps
module reset_x_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_EDGES = 4;
  localparam int CYCLE_LIMIT = 4000;
  localparam int BLOCKS_EXPECTED = 4;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [127:0] s_data;
  logic s_valid;
  logic s_ready;
  logic [127:0] n_data;
  logic n_valid;
  logic n_ready;

  parowan_dme dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_data(s_data),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .n_data(n_data),
    .n_valid(n_valid),
    .n_ready(n_ready)
  );

  int cycle;
  int south_beats;
  int north_beats;
  int blocks;
  int words_left;
  bit low_half;
  bit north_open;
  logic sampled_rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  // packet headers
  function automatic logic [127:0] header(input logic [3:0] kind, input logic [7:0] beats,
                                          input logic [23:0] tag);
    return {92'd0, tag, beats, kind};
  endfunction

  function automatic logic [127:0] triangle(input logic [7:0] beats, input logic [23:0] tag,
                                            input logic [2:0] level);
    logic [127:0] beat;
    beat = header(4'd1, beats, tag);
    beat[38:36] = level;
    return beat;
  endfunction

  function automatic logic [127:0] config_packet(input logic [23:0] tag, input logic [23:0] bound,
                                                 input logic [1:0] enable);
    logic [127:0] beat;
    beat = header(4'd2, 8'd0, tag);
    beat[59:36] = bound;
    beat[61:60] = enable;
    return beat;
  endfunction

  function automatic logic [127:0] payload(input int index);
    logic [127:0] beat;
    beat = '0;
    for (int v = 0; v < 10; v++) begin
      beat[11 * v +: 11] = 11'((173 * (index + 1) + 611 * v) % 2048);
    end
    return beat;
  endfunction

  // south driver, inputs change on the falling edge
  task automatic send(input logic [127:0] beat);
    bit taken;
    s_valid = 1'b1;
    s_data = beat;
    forever begin
      taken = rst_n === 1'b1 && s_ready === 1'b1;
      @(negedge clk);
      if (taken) begin
        break;
      end
    end
    s_valid = 1'b0;
    s_data = 'x;
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_blocks(input int count);
    while (blocks < count && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
    end
  endtask

  // stimulus
  initial begin
    rst_n = 1'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_valid = 1'b0;
    s_data = 'x;
    north_open = 1'b0;
    repeat (2) @(negedge clk);

    // reset at its minimum length from the unknown start, n_ready held low
    reset_pulse();
    repeat (8) @(negedge clk);
    north_open = 1'b1;

    // a block of each kind
    send(config_packet(24'h000101, 24'd500, 2'd3));
    send(triangle(8'd2, 24'h000102, 3'd1));
    send(payload(0));
    send(payload(1));
    send(header(4'd9, 8'd1, 24'h000103));
    send(payload(2));
    send(triangle(8'd2, 24'h000104, 3'd0));
    send(payload(3));
    send(payload(4));
    wait_blocks(3);

    // minimum reset in the middle of a packet
    send(triangle(8'd2, 24'h000105, 3'd1));
    send(payload(5));
    reset_pulse();
    send(triangle(8'd2, 24'h000106, 3'd0));
    send(payload(6));
    send(payload(7));
    wait_blocks(BLOCKS_EXPECTED);
    repeat (20) @(negedge clk);
    $display("summary south_beats %0d north_beats %0d blocks %0d of %0d cycles %0d",
             south_beats, north_beats, blocks, BLOCKS_EXPECTED, cycle);
    $finish;
  end

  // north port, held low through the first reset, then refused every fourth cycle
  initial n_ready = 1'b0;

  always @(negedge clk) begin
    n_ready = north_open && ((cycle % 4) != 3);
  end

  // transfers and blocks
  always @(posedge clk) begin
    cycle++;
    sampled_rst_n = rst_n;
    if (rst_n === 1'b1 && s_valid === 1'b1 && s_ready === 1'b1) begin
      south_beats++;
    end
    if (rst_n === 1'b0) begin
      low_half = 1'b0;
      words_left = 0;
    end else if (rst_n === 1'b1 && n_valid === 1'b1 && n_ready === 1'b1) begin
      north_beats++;
      if (!low_half && words_left == 0) begin
        words_left = 1 + int'(n_data[7:4]);
      end
      if (low_half) begin
        words_left--;
        if (words_left == 0) begin
          blocks++;
        end
      end
      low_half = !low_half;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("summary timeout after %0d cycles with %0d blocks", cycle, blocks);
      $finish;
    end
  end

  // control outputs once the edge has settled
  always @(negedge clk) begin
    if (cycle > 0) begin
      $display("cycle %0d rst_n %b s_ready %b n_valid %b", cycle, sampled_rst_n, s_ready, n_valid);
    end
  end

endmodule
