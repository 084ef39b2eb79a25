// Parowan-DME top: ingest, dispatch, LANES encode lanes, edge table and bit packer.
// rst_n is registered at the west edge and pipelined to every unit, so each unit
// leaves reset three cycles after the pin; the ports hold off transfers meanwhile.
module parowan_dme
  import dme_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [127:0] s_data,
  input  logic s_valid,
  output logic s_ready,

  output logic [127:0] n_data,
  output logic n_valid,
  input  logic n_ready
);

  localparam int UNITS = LANES + 4;

  // reset pipeline
  logic reset_pin_q;
  logic reset_mid_q;
  logic [UNITS-1:0] reset_unit_q;
  logic port_hold;

  always_ff @(posedge clk) begin
    reset_pin_q <= !rst_n;
    reset_mid_q <= reset_pin_q;
    reset_unit_q <= {UNITS{reset_mid_q}};
  end

  // Transfers stop at the first edge that samples rst_n low and resume only once
  // every unit has left reset.
  assign port_hold = !rst_n || reset_pin_q || reset_mid_q || (|reset_unit_q);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // ingest to dispatch
  logic in_valid;
  logic in_ready;
  logic [1:0] in_kind;
  logic in_last;
  logic [127:0] in_data;
  logic [23:0] in_bound;
  logic [1:0] in_enable;
  logic [2:0] in_code;

  // broadcast bus to the lanes
  logic bus_valid;
  logic [2:0] bus_lane;
  logic bus_first;
  logic bus_last;
  lane_desc_t bus_desc;
  logic [127:0] bus_data;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_quiet;

  // edge table events
  logic evt_wr_valid;
  logic [6:0] evt_wr_slot;
  logic evt_ld_valid;
  logic [6:0] evt_ld_slot;

  // lanes to edge table
  logic [LANES-1:0] et_req;
  logic [LANES-1:0] et_req_wr;
  logic [LANES-1:0][6:0] et_req_slot;
  logic [LANES-1:0] et_gnt;
  logic [LANES-1:0][127:0] et_wdata;
  logic et_rvalid;
  logic [2:0] et_rlane;
  logic [1:0] et_rword;
  logic [127:0] et_rdata;

  // lanes to packer
  logic [LANES-1:0] pk_req;
  block_hdr_t [LANES-1:0] pk_hdr;
  logic [LANES-1:0] pk_gnt;
  logic [LANES-1:0] pk_valid;
  logic [LANES-1:0][63:0] pk_data;
  logic [LANES-1:0][6:0] pk_bits;
  logic [LANES-1:0] pk_last;
  logic pk_ready;

  // dispatch to packer
  logic err_valid;
  logic err_ready;
  error_req_t err_req;

  dme_ingest u_ingest (
    .clk(clk),
    .rst(reset_unit_q[0]),
    .pin_rst_n(rst_n),
    .port_hold(port_hold),
    .s_data(s_data),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_data(in_data),
    .in_bound(in_bound),
    .in_enable(in_enable),
    .in_code(in_code)
  );

  dme_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(clk),
    .rst(reset_unit_q[1]),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_data(in_data),
    .in_bound(in_bound),
    .in_enable(in_enable),
    .in_code(in_code),
    .lane_free(lane_free),
    .lane_ready(lane_ready),
    .lane_idle(lane_idle),
    .lane_quiet(lane_quiet),
    .bus_valid(bus_valid),
    .bus_lane(bus_lane),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_desc(bus_desc),
    .bus_data(bus_data),
    .evt_wr_valid(evt_wr_valid),
    .evt_wr_slot(evt_wr_slot),
    .evt_ld_valid(evt_ld_valid),
    .evt_ld_slot(evt_ld_slot),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_req(err_req)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dme_lane #(
      .INDEX(lane)
    ) u_lane (
      .clk(clk),
      .rst(reset_unit_q[4 + lane]),
      .test_mode(test_mode),
      .bus_valid(bus_valid),
      .bus_lane(bus_lane),
      .bus_first(bus_first),
      .bus_last(bus_last),
      .bus_desc(bus_desc),
      .bus_data(bus_data),
      .lane_free(lane_free[lane]),
      .lane_ready(lane_ready[lane]),
      .lane_idle(lane_idle[lane]),
      .lane_quiet(lane_quiet[lane]),
      .evt_wr_valid(evt_wr_valid),
      .evt_wr_slot(evt_wr_slot),
      .evt_ld_valid(evt_ld_valid),
      .evt_ld_slot(evt_ld_slot),
      .et_req(et_req[lane]),
      .et_req_wr(et_req_wr[lane]),
      .et_req_slot(et_req_slot[lane]),
      .et_gnt(et_gnt[lane]),
      .et_wdata(et_wdata[lane]),
      .et_rvalid(et_rvalid),
      .et_rlane(et_rlane),
      .et_rword(et_rword),
      .et_rdata(et_rdata),
      .pk_req(pk_req[lane]),
      .pk_hdr(pk_hdr[lane]),
      .pk_gnt(pk_gnt[lane]),
      .pk_valid(pk_valid[lane]),
      .pk_data(pk_data[lane]),
      .pk_bits(pk_bits[lane]),
      .pk_last(pk_last[lane]),
      .pk_ready(pk_ready)
    );
  end

  dme_edge_table #(
    .LANES(LANES)
  ) u_edge_table (
    .clk(clk),
    .rst(reset_unit_q[2]),
    .test_mode(test_mode),
    .et_req(et_req),
    .et_req_wr(et_req_wr),
    .et_req_slot(et_req_slot),
    .et_gnt(et_gnt),
    .et_wdata(et_wdata),
    .et_rvalid(et_rvalid),
    .et_rlane(et_rlane),
    .et_rword(et_rword),
    .et_rdata(et_rdata),
    .evt_wr_valid(evt_wr_valid),
    .evt_wr_slot(evt_wr_slot),
    .evt_ld_valid(evt_ld_valid),
    .evt_ld_slot(evt_ld_slot)
  );

  dme_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk(clk),
    .rst(reset_unit_q[3]),
    .test_mode(test_mode),
    .pin_rst_n(rst_n),
    .port_hold(port_hold),
    .pk_req(pk_req),
    .pk_hdr(pk_hdr),
    .pk_gnt(pk_gnt),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_bits(pk_bits),
    .pk_last(pk_last),
    .pk_ready(pk_ready),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_req(err_req),
    .n_data(n_data),
    .n_valid(n_valid),
    .n_ready(n_ready)
  );

endmodule
