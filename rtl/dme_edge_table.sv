// Edge table: 128 slots of decoded edges in two 256 x 128 banks, slot n in bank
// n mod 2 at words 3 (n / 2) to 3 (n / 2) + 2. A rotating arbiter grants one lane
// operation at a time. A load granted in cycle g reads its three words in g + 1 to
// g + 3 and returns them on the registered bus in g + 3 to g + 5. A store captures
// the lane's words in g + 1 to g + 3 and writes them in g + 2 to g + 4.
module dme_edge_table
#(
  parameter int LANES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic [LANES-1:0] et_req,
  input  logic [LANES-1:0] et_req_wr,
  input  logic [LANES-1:0][6:0] et_req_slot,
  output logic [LANES-1:0] et_gnt,
  input  logic [LANES-1:0][127:0] et_wdata,

  output logic et_rvalid,
  output logic [2:0] et_rlane,
  output logic [1:0] et_rword,
  output logic [127:0] et_rdata,

  output logic evt_wr_valid,
  output logic [6:0] evt_wr_slot,
  output logic evt_ld_valid,
  output logic [6:0] evt_ld_slot
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // rotating pick, first request after the last grant
  logic [LANE_BITS-1:0] last_lane_q;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] ahead_req;
  logic [LANES-1:0] ranked_req;
  logic [LANES-1:0] pick;
  logic [LANE_BITS-1:0] pick_lane;
  logic pick_wr;
  logic [6:0] pick_slot;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      after_last[lane] = (LANE_BITS'(lane) > last_lane_q);
    end
  end

  assign ahead_req = et_req & after_last;
  assign ranked_req = (ahead_req != '0) ? ahead_req : et_req;
  assign pick = ranked_req & (~ranked_req + LANES'(1));

  always_comb begin
    pick_lane = '0;
    pick_wr = 1'b0;
    pick_slot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        pick_lane = pick_lane | LANE_BITS'(lane);
        pick_wr = pick_wr | et_req_wr[lane];
        pick_slot = pick_slot | et_req_slot[lane];
      end
    end
  end

  // A load holds the bank for three cycles after its grant and a store for four,
  // so the next grant waits that long and the two never share a bank cycle.
  logic [1:0] spacing_q;
  logic grant;

  assign grant = (et_req != '0) && (spacing_q == 2'd0);

  // grant and operation registers
  logic op_valid_q;
  logic op_wr_q;
  logic [LANES-1:0] op_select_q;
  logic [LANE_BITS-1:0] op_lane_q;
  logic [6:0] op_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      et_gnt <= '0;
      last_lane_q <= '0;
      spacing_q <= '0;
      op_valid_q <= 1'b0;
      op_wr_q <= 1'b0;
      op_select_q <= '0;
    end else begin
      et_gnt <= grant ? pick : '0;
      op_valid_q <= grant;
      if (grant) begin
        last_lane_q <= pick_lane;
        spacing_q <= pick_wr ? 2'd3 : 2'd2;
        op_wr_q <= pick_wr;
        op_select_q <= pick;
      end else if (spacing_q != 2'd0) begin
        spacing_q <= spacing_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      op_lane_q <= pick_lane;
      op_slot_q <= pick_slot;
    end
  end

  // store start, one cycle after the grant
  logic store_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_start_q <= 1'b0;
    end else begin
      store_start_q <= op_valid_q && op_wr_q;
    end
  end

  // bank access sequencer
  logic access_q;
  logic access_wr_q;
  logic [1:0] access_word_q;
  logic access_bank_q;
  logic [7:0] access_addr_q;
  logic [LANE_BITS-1:0] access_lane_q;
  logic [6:0] access_slot_q;
  logic access_start;
  logic access_next;
  logic [7:0] slot_base;

  assign access_start = (op_valid_q && !op_wr_q) || store_start_q;
  assign access_next = access_q && (access_word_q != 2'd2);
  assign slot_base = 8'(op_slot_q[6:1]) + {1'b0, op_slot_q[6:1], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      access_word_q <= '0;
      access_wr_q <= 1'b0;
      access_bank_q <= 1'b0;
    end else begin
      access_q <= access_start || access_next;
      if (access_start) begin
        access_word_q <= '0;
        access_wr_q <= op_wr_q;
        access_bank_q <= op_slot_q[0];
      end else if (access_next) begin
        access_word_q <= access_word_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_addr_q <= slot_base;
      access_lane_q <= op_lane_q;
      access_slot_q <= op_slot_q;
    end else if (access_next) begin
      access_addr_q <= access_addr_q + 8'd1;
    end
  end

  // store data capture
  logic capture;
  logic [127:0] lane_wdata;
  logic [127:0] write_data_q;

  assign capture = store_start_q || (access_next && access_wr_q);

  always_comb begin
    lane_wdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_select_q[lane]) begin
        lane_wdata = lane_wdata | et_wdata[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      write_data_q <= lane_wdata;
    end
  end

  // banks
  logic [1:0] bank_ce;
  logic [1:0][127:0] bank_rdata;

  assign bank_ce[0] = access_q && !access_bank_q;
  assign bank_ce[1] = access_q && access_bank_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    dme_sram_edge u_bank (
      .clk(clk),
      .test_mode(test_mode),
      .ce(bank_ce[bank]),
      .we(access_wr_q),
      .addr(access_addr_q),
      .wdata(write_data_q),
      .rdata(bank_rdata[bank])
    );
  end

  // read data stage
  logic read_q;
  logic read_bank_q;
  logic [1:0] read_word_q;
  logic [LANE_BITS-1:0] read_lane_q;
  logic [6:0] read_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= access_q && !access_wr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access_q && !access_wr_q) begin
      read_bank_q <= access_bank_q;
      read_word_q <= access_word_q;
      read_lane_q <= access_lane_q;
      read_slot_q <= access_slot_q;
    end
  end

  // return bus and events
  always_ff @(posedge clk) begin
    if (rst) begin
      et_rvalid <= 1'b0;
      evt_ld_valid <= 1'b0;
      evt_wr_valid <= 1'b0;
    end else begin
      et_rvalid <= read_q;
      evt_ld_valid <= read_q && (read_word_q == 2'd2);
      evt_wr_valid <= access_q && access_wr_q && (access_word_q == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      et_rlane <= 3'(read_lane_q);
      et_rword <= read_word_q;
      et_rdata <= bank_rdata[read_bank_q];
      evt_ld_slot <= read_slot_q;
    end
    if (access_q && access_wr_q) begin
      evt_wr_slot <= access_slot_q;
    end
  end

endmodule
