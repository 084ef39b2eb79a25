// Lane dispatch. A triangle header waits in the ingest's record register while
// its three slot entries are read, one a cycle, into a shadow that follows the
// edge-table events. Once a lane is free, the descriptor goes out on the
// broadcast bus, the edge-slot rules are written back one edge a cycle and the
// payload beats follow. A skip record clears the full bits of the slots that
// its triangle would have stored and becomes an error request to the packer.
module dme_dispatch
  import dme_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  logic [1:0] in_kind,
  input  logic in_last,
  input  logic [127:0] in_data,
  input  logic [23:0] in_bound,
  input  logic [1:0] in_enable,
  input  logic [2:0] in_code,

  input  logic [LANES-1:0] lane_free,
  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] lane_idle,
  input  logic [LANES-1:0] lane_quiet,
  output logic bus_valid,
  output logic [2:0] bus_lane,
  output logic bus_first,
  output logic bus_last,
  output lane_desc_t bus_desc,
  output logic [127:0] bus_data,

  input  logic evt_wr_valid,
  input  logic [6:0] evt_wr_slot,
  input  logic evt_ld_valid,
  input  logic [6:0] evt_ld_slot,

  output logic err_valid,
  input  logic err_ready,
  output error_req_t err_req
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DECIDE,
    WRITE,
    PAYLOAD
  } state_t;

  state_t state;
  logic [1:0] step;

  // record at the head of the ingest stream
  edge_field_t [2:0] edges;
  logic [2:0][6:0] edge_slot;
  logic [2:0] edge_store;
  logic [2:0] edge_load;
  logic is_skip;
  logic skip_triangle;
  logic last_step;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      edges[e] = hdr_edge(in_data, e);
      edge_slot[e] = edges[e].slot;
      edge_store[e] = edges[e].op == OP_STORE;
      edge_load[e] = edges[e].op == OP_LOAD;
    end
  end

  assign is_skip = in_kind == REC_SKIP;
  assign skip_triangle = in_code != ERR_TYPE;
  assign last_step = step == 2'd2;

  // lane choice
  logic [LANES-1:0] lane_free_q;
  logic [LANES-1:0] lane_idle_q;
  logic [LANES-1:0] lane_quiet_q;
  logic [2:0] free_lane;
  logic [7:0] ready_by_lane;
  logic bus_free;
  logic fire;

  // The lanes' flags are registered here to keep their wires off the fire
  // logic. A lane's free flag falls only after it takes a descriptor, and the
  // next descriptor is many cycles later, so the copies are never stale high.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_free_q <= '0;
      lane_idle_q <= '0;
      lane_quiet_q <= '0;
    end else begin
      lane_free_q <= lane_free;
      lane_idle_q <= lane_free & lane_idle;
      lane_quiet_q <= lane_free & lane_quiet;
    end
  end

  // An idle lane comes first, then a lane in its quiet phase, then any free
  // lane, the lowest-numbered of each. A payload written into a lane whose
  // grid port the passes of a lower level or the drain hold takes up to twice
  // as long, and the south port waits for it.
  always_comb begin
    free_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free_q[lane]) begin
        free_lane = 3'(lane);
      end
    end
    if (|lane_quiet_q) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_quiet_q[lane]) begin
          free_lane = 3'(lane);
        end
      end
    end
    if (|lane_idle_q) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_idle_q[lane]) begin
          free_lane = 3'(lane);
        end
      end
    end
  end

  assign ready_by_lane = 8'(lane_ready);
  assign bus_free = !bus_valid || bus_first || ready_by_lane[bus_lane];
  assign fire = (state == DECIDE) && (|lane_free_q) && !bus_valid;

  // scoreboard port, one edge a cycle
  logic [6:0] port_slot;
  logic port_full;
  logic [3:0] port_unwritten;
  logic [3:0] port_pending;
  logic write_full;
  logic full_value;
  logic write_unwritten;
  logic [3:0] unwritten_value;
  logic write_pending;
  logic [3:0] pending_value;

  // per-step selection of the edge being read or written
  logic step_store;
  logic step_locked;
  logic [3:0] step_unwritten;
  logic [3:0] step_pending;

  // The port's slot is registered one step ahead, so that the scoreboard's
  // read multiplexers are selected straight from flops.
  logic [6:0] next_slot;

  always_comb begin
    next_slot = edge_slot[0];
    if ((state == READ) || (state == WRITE)) begin
      case (step)
        2'd0: next_slot = edge_slot[1];
        2'd1: next_slot = edge_slot[2];
        default: next_slot = edge_slot[0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    port_slot <= next_slot;
  end

  // The shadow holds each edge's slot counts as they stand after the current
  // cycle's events. A descriptor fired in this cycle then carries exactly the
  // events up to the cycle before it is on the bus, and a count written back
  // later still includes every event since the read.
  logic [2:0] shadow_full;
  logic [2:0][3:0] shadow_unwritten;
  logic [2:0][3:0] shadow_pending;
  logic [2:0] full_now;
  logic [2:0][3:0] unwritten_now;
  logic [2:0][3:0] pending_now;
  logic [2:0] edge_locked;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      if ((state == READ) && (step == 2'(e))) begin
        full_now[e] = port_full;
        unwritten_now[e] = port_unwritten;
        pending_now[e] = port_pending;
      end else begin
        full_now[e] = shadow_full[e];
        unwritten_now[e] = shadow_unwritten[e];
        pending_now[e] = shadow_pending[e];
      end
      if (evt_wr_valid && (evt_wr_slot == edge_slot[e])) begin
        unwritten_now[e] = unwritten_now[e] - 4'd1;
      end
      if (evt_ld_valid && (evt_ld_slot == edge_slot[e])) begin
        pending_now[e] = pending_now[e] - 4'd1;
      end
      edge_locked[e] = edge_load[e] && shadow_full[e];
    end
  end

  always_ff @(posedge clk) begin
    shadow_full <= full_now;
    shadow_unwritten <= unwritten_now;
    shadow_pending <= pending_now;
  end

  // edge-slot rules, written back in edge order
  always_comb begin
    case (step)
      2'd0: begin
        step_store = edge_store[0];
        step_locked = edge_locked[0];
        step_unwritten = unwritten_now[0];
        step_pending = pending_now[0];
      end
      2'd1: begin
        step_store = edge_store[1];
        step_locked = edge_locked[1];
        step_unwritten = unwritten_now[1];
        step_pending = pending_now[1];
      end
      default: begin
        step_store = edge_store[2];
        step_locked = edge_locked[2];
        step_unwritten = unwritten_now[2];
        step_pending = pending_now[2];
      end
    endcase
  end

  assign unwritten_value = step_unwritten + 4'd1;
  assign pending_value = step_pending + 4'd1;

  always_comb begin
    write_full = 1'b0;
    full_value = 1'b0;
    write_unwritten = 1'b0;
    write_pending = 1'b0;
    if (state == WRITE) begin
      if (is_skip) begin
        write_full = skip_triangle && step_store;
      end else begin
        write_full = step_store || step_locked;
        full_value = step_store;
        write_unwritten = step_store;
        write_pending = step_locked;
      end
    end
  end

  dme_dispatch_scoreboard u_scoreboard (
    .clk(clk),
    .rst(rst),
    .evt_wr_valid(evt_wr_valid),
    .evt_wr_slot(evt_wr_slot),
    .evt_ld_valid(evt_ld_valid),
    .evt_ld_slot(evt_ld_slot),
    .port_slot(port_slot),
    .port_full(port_full),
    .port_unwritten(port_unwritten),
    .port_pending(port_pending),
    .write_full(write_full),
    .full_value(full_value),
    .write_unwritten(write_unwritten),
    .unwritten_value(unwritten_value),
    .write_pending(write_pending),
    .pending_value(pending_value)
  );

  // descriptor fields not carried in the header beat
  logic [23:0] desc_bound;
  logic [1:0] desc_enable;
  logic [2:0] desc_locked;
  logic [2:0][3:0] desc_wait_stores;
  logic [2:0][3:0] desc_wait_loads;

  always_ff @(posedge clk) begin
    if (fire) begin
      desc_bound <= in_bound;
      desc_enable <= in_enable;
      for (int e = 0; e < 3; e++) begin
        desc_locked[e] <= edge_locked[e];
        desc_wait_stores[e] <= (edge_store[e] || edge_locked[e]) ? unwritten_now[e] : 4'd0;
        desc_wait_loads[e] <= edge_store[e] ? pending_now[e] : 4'd0;
      end
    end
  end

  // control
  logic load_beat;
  logic skip_take;

  // A record leaves the ingest only after its slots are written back, so its
  // header beat still names them during the write steps.
  assign load_beat = (state == PAYLOAD) && in_valid && bus_free;
  assign skip_take = (state == WRITE) && last_step && is_skip;

  always_comb begin
    case (state)
      IDLE: in_ready = in_kind == REC_PAYLOAD;
      WRITE: in_ready = last_step;
      PAYLOAD: in_ready = bus_free;
      default: in_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid && (in_kind == REC_HEADER)) begin
            state <= READ;
          end else if (in_valid && is_skip && !err_valid) begin
            state <= WRITE;
          end
        end
        READ: begin
          step <= last_step ? 2'd0 : step + 2'd1;
          if (last_step) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (fire) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          step <= last_step ? 2'd0 : step + 2'd1;
          if (last_step) begin
            state <= is_skip ? IDLE : PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (load_beat && in_last) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // broadcast bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_first <= 1'b0;
      bus_last <= 1'b0;
      bus_lane <= 3'd0;
    end else begin
      if (bus_free) begin
        bus_valid <= fire || load_beat;
        bus_first <= fire;
        bus_last <= load_beat && in_last;
      end
      if (fire) begin
        bus_lane <= free_lane;
      end
    end
  end

  // The descriptor beat carries the header itself, so the descriptor's tag,
  // level and edge fields are wired from the data flops.
  always_ff @(posedge clk) begin
    if (bus_free) begin
      bus_data <= in_data;
    end
  end

  always_comb begin
    bus_desc.tag = hdr_tag(bus_data);
    bus_desc.level = hdr_level(bus_data);
    bus_desc.bound = desc_bound;
    bus_desc.enable = desc_enable;
    for (int e = 0; e < 3; e++) begin
      bus_desc.edges[e].op = hdr_edge(bus_data, e).op;
      bus_desc.edges[e].slot = hdr_edge(bus_data, e).slot;
      bus_desc.edges[e].reverse = hdr_edge(bus_data, e).reverse;
      bus_desc.edges[e].locked = desc_locked[e];
      bus_desc.edges[e].wait_stores = desc_wait_stores[e];
      bus_desc.edges[e].wait_loads = desc_wait_loads[e];
    end
  end

  // error requests
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else if (skip_take) begin
      err_valid <= 1'b1;
    end else if (err_ready) begin
      err_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skip_take) begin
      err_req.tag <= hdr_tag(in_data);
      err_req.code <= in_code;
      err_req.packet_type <= hdr_type(in_data);
      err_req.level <= hdr_level(in_data);
    end
  end

endmodule
