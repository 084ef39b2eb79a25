// Encode lane. It holds two triangles in the two halves of its grid buffer: one
// being encoded and the next, whose payload and loaded edges are written in
// meanwhile. A triangle reads its corners, runs both passes of every level
// through the pass and fill units, picks its format, waits until its stored
// slots are free and then drains to the packer. Captures of the bus, the
// events and the return bus run on the free clock; the rest is gated.
module dme_lane
  import dme_pkg::*;
  import dme_lane_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic bus_valid,
  input  logic [2:0] bus_lane,
  input  logic bus_first,
  input  logic bus_last,
  input  lane_desc_t bus_desc,
  input  logic [127:0] bus_data,
  output logic lane_free,
  output logic lane_ready,

  input  logic evt_wr_valid,
  input  logic [6:0] evt_wr_slot,
  input  logic evt_ld_valid,
  input  logic [6:0] evt_ld_slot,

  output logic et_req,
  output logic et_req_wr,
  output logic [6:0] et_req_slot,
  input  logic et_gnt,
  output logic [127:0] et_wdata,
  input  logic et_rvalid,
  input  logic [2:0] et_rlane,
  input  logic [1:0] et_rword,
  input  logic [127:0] et_rdata,

  output logic pk_req,
  output block_hdr_t pk_hdr,
  input  logic pk_gnt,
  output logic pk_valid,
  output logic [63:0] pk_data,
  output logic [6:0] pk_bits,
  output logic pk_last,
  input  logic pk_ready
);

  localparam logic [1:0] LOAD_NONE = 2'd0;
  localparam logic [1:0] LOAD_PENDING = 2'd1;
  localparam logic [1:0] LOAD_LOCKED = 2'd2;
  localparam logic [1:0] LOAD_UNMATCHED = 2'd3;

  // clock gate
  logic gated_clk;
  logic gate_enable;
  logic busy;
  logic busy_q;
  logic bus_hit;
  logic stage_busy;

  dme_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gclk(gated_clk)
  );

  // contexts, one a grid slot
  logic [1:0] ctx_valid;
  lane_desc_t [1:0] ctx_desc;
  logic [1:0][2:0][3:0] wait_stores;
  logic [1:0][2:0][3:0] wait_loads;
  logic [1:0][2:0][1:0] load_state;
  logic [1:0] payload_complete;
  logic tail;
  logic head;

  logic take_desc;
  logic take_beat;
  logic drain_done;
  logic load_done;
  logic load_matched;
  logic load_active;
  logic load_ctx;
  logic [1:0] load_edge;

  assign bus_hit = bus_valid && (bus_lane == 3'(INDEX));
  assign take_desc = bus_hit && bus_first;
  assign take_beat = bus_hit && !bus_first && lane_ready;

  function automatic logic [3:0] count_down(input logic [3:0] count, input logic hit);
    return (hit && (count != 4'd0)) ? count - 4'd1 : count;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
      tail <= 1'b0;
      wait_stores <= '0;
      wait_loads <= '0;
      load_state <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int e = 0; e < 3; e++) begin
          wait_stores[k][e] <= count_down(wait_stores[k][e],
            evt_wr_valid && (evt_wr_slot == ctx_desc[k].edges[e].slot));
          wait_loads[k][e] <= count_down(wait_loads[k][e],
            evt_ld_valid && (evt_ld_slot == ctx_desc[k].edges[e].slot));
        end
      end
      if (load_done) begin
        load_state[load_ctx][load_edge] <= load_matched ? LOAD_LOCKED : LOAD_UNMATCHED;
      end
      if (drain_done) begin
        ctx_valid[head] <= 1'b0;
      end
      if (take_desc) begin
        ctx_valid[tail] <= 1'b1;
        tail <= !tail;
        for (int e = 0; e < 3; e++) begin
          lane_edge_t field;
          field = bus_desc.edges[e];
          if (field.op == OP_LOAD) begin
            load_state[tail][e] <= field.locked ? LOAD_PENDING : LOAD_UNMATCHED;
            wait_stores[tail][e] <= count_down(field.locked ? field.wait_stores : 4'd0,
              evt_wr_valid && (evt_wr_slot == field.slot));
            wait_loads[tail][e] <= 4'd0;
          end else if (field.op == OP_STORE) begin
            load_state[tail][e] <= LOAD_NONE;
            wait_stores[tail][e] <= count_down(field.wait_stores,
              evt_wr_valid && (evt_wr_slot == field.slot));
            wait_loads[tail][e] <= count_down(field.wait_loads,
              evt_ld_valid && (evt_ld_slot == field.slot));
          end else begin
            load_state[tail][e] <= LOAD_NONE;
            wait_stores[tail][e] <= 4'd0;
            wait_loads[tail][e] <= 4'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_desc) begin
      ctx_desc[tail] <= bus_desc;
    end
  end

  // payload beats, two grid words each, through a four-word FIFO
  logic [3:0][54:0] beat_fifo;
  logic [1:0] beat_write;
  logic [1:0] beat_read;
  logic [2:0] beat_count;
  logic payload_open;
  logic payload_ctx;
  logic [6:0] payload_word;
  logic [6:0] payload_total;
  logic [1:0] words_in;
  logic beat_pop;
  logic [2:0] beat_count_next;
  logic payload_open_next;
  logic [1:0] ctx_valid_next;

  assign payload_total = 7'(slot_words(int'(ctx_desc[payload_ctx].level)));
  assign words_in = take_beat ? ((bus_last && payload_total[0]) ? 2'd1 : 2'd2) : 2'd0;
  assign beat_count_next = beat_count + {1'b0, words_in} - {2'd0, beat_pop};
  assign payload_open_next = take_desc || (payload_open && !(take_beat && bus_last));

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ctx_valid_next[k] = (ctx_valid[k] && !(drain_done && (head == 1'(k))))
        || (take_desc && (tail == 1'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write <= 2'd0;
      beat_read <= 2'd0;
      beat_count <= 3'd0;
      payload_open <= 1'b0;
      payload_ctx <= 1'b0;
      payload_word <= 7'd0;
      payload_complete <= '0;
      lane_free <= 1'b1;
      lane_ready <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
      beat_write <= beat_write + 2'(words_in);
      beat_read <= beat_read + {1'b0, beat_pop};
      beat_count <= beat_count_next;
      if (beat_pop) begin
        payload_word <= payload_word + 7'd1;
        if (payload_word == payload_total - 7'd1) begin
          payload_complete[payload_ctx] <= 1'b1;
        end
      end
      if (take_beat && bus_last) begin
        payload_open <= 1'b0;
      end
      if (drain_done) begin
        payload_complete[head] <= 1'b0;
      end
      if (take_desc) begin
        payload_open <= 1'b1;
        payload_ctx <= tail;
        payload_word <= 7'd0;
        payload_complete[tail] <= 1'b0;
      end
      lane_free <= !take_desc && !ctx_valid_next[tail] && !payload_open_next
        && (beat_count_next == 3'd0);
      lane_ready <= payload_open_next && (beat_count_next <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      beat_fifo[beat_write] <= bus_data[54:0];
      if (words_in == 2'd2) begin
        beat_fifo[beat_write + 2'd1] <= bus_data[109:55];
      end
    end
  end

  assign busy = (|ctx_valid) || (beat_count != 3'd0) || stage_busy;
  assign gate_enable = busy || busy_q || bus_hit;

  // active triangle
  lane_desc_t desc;
  logic [2:0] level;
  logic [2:0] region_words;
  logic [5:0] corner;
  logic [2:0] locked;
  logic [2:0] stored;
  logic [2:0] corner_word;
  logic [2:0] corner_lane;

  assign desc = ctx_desc[head];
  assign level = desc.level;
  assign region_words = edge_words_of(level);
  assign corner = 6'd1 << level;
  assign corner_word = div5(corner);
  assign corner_lane = mod5(corner);

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      locked[e] = (load_state[head][e] == LOAD_LOCKED);
      stored[e] = (desc.edges[e].op == OP_STORE);
    end
  end

  // lane sequence
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_SETUP = 3'd1;
  localparam logic [2:0] STEP_PASSES = 3'd2;
  localparam logic [2:0] STEP_DECIDE = 3'd3;
  localparam logic [2:0] STEP_REQUEST = 3'd4;
  localparam logic [2:0] STEP_DRAIN = 3'd5;

  logic [2:0] step;
  logic [2:0] setup_issued;
  logic [2:0] setup_captured;
  logic setup_request;
  logic setup_grant;
  logic setup_inflight_1;
  logic setup_inflight_2;
  logic [5:0][10:0] setup_value;
  logic [6:0] setup_word;
  logic [2:0] setup_lane_1;
  logic [2:0] setup_lane_2;
  logic triangle_start;
  logic [10:0] anchor_a;
  logic [10:0] anchor_b;
  logic [10:0] anchor_c;
  logic [2:0] corner_ok;
  logic passes_done;
  logic codes_written;
  logic [1:0] decide_stage;
  logic [1:0] within_bound;
  logic [1:0] exact_format;
  logic drain_start;

  assign drain_start = (step == STEP_REQUEST) && pk_req && pk_gnt;
  logic head_ready;
  logic stores_free;
  logic [63:0] grid_data;

  assign head_ready = ctx_valid[head] && payload_complete[head]
    && (load_state[head][0] != LOAD_PENDING) && (load_state[head][1] != LOAD_PENDING)
    && (load_state[head][2] != LOAD_PENDING);

  always_comb begin
    stores_free = 1'b1;
    for (int e = 0; e < 3; e++) begin
      if (stored[e] && ((wait_stores[head][e] != 4'd0) || (wait_loads[head][e] != 4'd0))) begin
        stores_free = 1'b0;
      end
    end
  end

  // corner words: edge 0 at position 0 and at its end, then edges 1 and 2
  always_comb begin
    case (setup_issued)
      3'd0: setup_word = 7'd0;
      3'd1: setup_word = {4'd0, corner_word};
      3'd2: setup_word = {4'd0, region_words};
      3'd3: setup_word = {4'd0, region_words} + {4'd0, corner_word};
      3'd4: setup_word = 7'(2 * region_words);
      default: setup_word = 7'(2 * region_words) + {4'd0, corner_word};
    endcase
  end

  assign setup_request = (step == STEP_SETUP) && (setup_issued != 3'd6);

  logic [10:0] corner_a0;
  logic [10:0] corner_b0;
  logic [10:0] corner_b1;
  logic [10:0] corner_c1;
  logic [10:0] corner_c2;
  logic [10:0] corner_a2;

  assign corner_a0 = setup_value[0];
  assign corner_b0 = setup_value[1];
  assign corner_b1 = setup_value[2];
  assign corner_c1 = setup_value[3];
  assign corner_c2 = setup_value[4];
  assign corner_a2 = setup_value[5];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      setup_issued <= 3'd0;
      setup_captured <= 3'd0;
      setup_inflight_1 <= 1'b0;
      setup_inflight_2 <= 1'b0;
      triangle_start <= 1'b0;
      decide_stage <= 2'd0;
      pk_req <= 1'b0;
    end else begin
      triangle_start <= 1'b0;
      setup_inflight_1 <= setup_request && setup_grant;
      setup_inflight_2 <= setup_inflight_1;
      setup_lane_1 <= setup_issued[0] ? corner_lane : 3'd0;
      setup_lane_2 <= setup_lane_1;
      if (setup_request && setup_grant) begin
        setup_issued <= setup_issued + 3'd1;
      end
      if (setup_inflight_2) begin
        setup_captured <= setup_captured + 3'd1;
      end
      case (step)
        STEP_IDLE: begin
          if (head_ready && !drain_done) begin
            step <= STEP_SETUP;
            setup_issued <= 3'd0;
            setup_captured <= 3'd0;
          end
        end
        STEP_SETUP: begin
          if (setup_captured == 3'd6) begin
            anchor_a <= (locked[0] || !locked[2]) ? corner_a0 : corner_a2;
            anchor_b <= locked[0] ? corner_b0 : corner_b1;
            anchor_c <= locked[1] ? corner_c1 : corner_c2;
            corner_ok[0] <= 1'b1;
            corner_ok[1] <= !(locked[1] && locked[0] && (corner_b1 != corner_b0));
            corner_ok[2] <= !(locked[2] && ((locked[1] && (corner_c2 != corner_c1))
              || (locked[0] && (corner_a2 != corner_a0))));
            triangle_start <= 1'b1;
            step <= STEP_PASSES;
          end
        end
        STEP_PASSES: begin
          if (!triangle_start && ((level == 3'd0) || passes_done)) begin
            step <= STEP_DECIDE;
            decide_stage <= 2'd0;
          end
        end
        STEP_DECIDE: begin
          if (codes_written) begin
            decide_stage <= decide_stage + 2'd1;
          end
          if (decide_stage == 2'd1) begin
            step <= STEP_REQUEST;
          end
        end
        STEP_REQUEST: begin
          if (pk_req && pk_gnt) begin
            pk_req <= 1'b0;
            step <= STEP_DRAIN;
          end else if (stores_free) begin
            pk_req <= 1'b1;
          end
        end
        default: begin
          if (drain_done) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (setup_inflight_2) begin
      setup_value[setup_captured] <= grid_data[11 * setup_lane_2 +: 11];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (drain_done) begin
      head <= !head;
    end
  end

  // pass and fill units
  logic [1:0][5:1][3:0][2:0] winners;
  logic [1:0][20:0] total;
  logic [1:0][2:0] zero_error;
  logic pass_target_request;
  logic pass_target_slack;
  logic [6:0] pass_target_word;
  logic pass_target_grant;
  logic fill_target_request;
  logic [6:0] fill_target_word;
  logic fill_target_grant;
  logic [1:0] read_slot_first;
  logic [4:0] read_position_first;
  logic [1:0] read_slot_second;
  logic [4:0] read_position_second;
  logic [1:0][10:0] read_first;
  logic [1:0][10:0] read_second;
  logic [2:0][3:0] slot_pass;
  logic [2:0][4:0] slot_row;
  logic [2:0][4:0] slot_count;
  logic [3:0] consumer_pass;
  logic [5:0] consumer_phase;
  logic [3:0] commit_ready;
  logic prediction_write;
  logic [6:0] prediction_word;
  logic [2:0] prediction_lane;
  logic [1:0][10:0] prediction;
  logic level_start;
  logic fill_store_read;
  logic [6:0] fill_store_word;
  logic [1:0][63:0] store_data;
  logic commit_write;
  logic [6:0] commit_word;
  logic [2:0] commit_lane;
  logic [1:0][10:0] commit_value;
  logic [1:0] code_write;
  logic [1:0][6:0] code_word;
  logic [1:0][63:0] code_data;

  dme_lane_pass u_pass (
    .clk(gated_clk),
    .rst(rst),
    .start(triangle_start),
    .level(level),
    .edge_words(region_words),
    .anchor_a(anchor_a),
    .anchor_b(anchor_b),
    .anchor_c(anchor_c),
    .target_request(pass_target_request),
    .target_slack(pass_target_slack),
    .target_word(pass_target_word),
    .target_grant(pass_target_grant),
    .grid_data(grid_data[54:0]),
    .read_slot_first(read_slot_first),
    .read_position_first(read_position_first),
    .read_slot_second(read_slot_second),
    .read_position_second(read_position_second),
    .read_first(read_first),
    .read_second(read_second),
    .slot_pass(slot_pass),
    .slot_row(slot_row),
    .slot_count(slot_count),
    .consumer_pass(consumer_pass),
    .consumer_phase(consumer_phase),
    .commit_ready(commit_ready),
    .prediction_write(prediction_write),
    .prediction_word(prediction_word),
    .prediction_lane(prediction_lane),
    .prediction(prediction),
    .winners(winners),
    .total(total),
    .zero_error(zero_error),
    .level_start(level_start),
    .done(passes_done)
  );

  dme_lane_fill u_fill (
    .clk(gated_clk),
    .rst(rst),
    .start(triangle_start),
    .level(level),
    .edge_words(region_words),
    .consumer_pass(consumer_pass),
    .consumer_phase(consumer_phase),
    .commit_ready(commit_ready),
    .winners(winners),
    .target_request(fill_target_request),
    .target_word(fill_target_word),
    .target_grant(fill_target_grant),
    .grid_data(grid_data[54:0]),
    .store_read(fill_store_read),
    .store_read_word(fill_store_word),
    .store_data(store_data),
    .prediction_write(prediction_write),
    .commit_write(commit_write),
    .commit_word(commit_word),
    .commit_lane(commit_lane),
    .commit_value(commit_value),
    .code_write(code_write),
    .code_word(code_word),
    .code_data(code_data),
    .codes_written(codes_written),
    .read_slot_first(read_slot_first),
    .read_position_first(read_position_first),
    .read_slot_second(read_slot_second),
    .read_position_second(read_position_second),
    .read_first(read_first),
    .read_second(read_second),
    .slot_pass(slot_pass),
    .slot_row(slot_row),
    .slot_count(slot_count)
  );

  // format decision
  logic kept;
  logic met_bound;
  logic exact;
  logic [1:0] exact_q;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      exact_format[f] = 1'b1;
      for (int e = 0; e < 3; e++) begin
        if (locked[e] && !(corner_ok[e] && ((level == 3'd0) || zero_error[f][e]))) begin
          exact_format[f] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((step == STEP_DECIDE) && (decide_stage == 2'd0)) begin
      within_bound[0] <= {3'd0, total[0]} <= desc.bound;
      within_bound[1] <= {3'd0, total[1]} <= desc.bound;
      exact_q <= exact_format;
    end
    if ((step == STEP_DECIDE) && (decide_stage == 2'd1)) begin
      if (desc.enable[0] && within_bound[0] && exact_q[0]) begin
        kept <= 1'b0;
      end else begin
        kept <= desc.enable[1];
      end
    end
  end

  assign met_bound = within_bound[kept];
  assign exact = exact_q[kept];

  always_comb begin
    pk_hdr.tag = desc.tag;
    pk_hdr.level = level;
    pk_hdr.format = kept;
    pk_hdr.met_bound = met_bound;
    pk_hdr.exact = exact;
    for (int e = 0; e < 3; e++) begin
      case (desc.edges[e].op)
        OP_STORE: pk_hdr.edge_status[e] = EDGE_STORED;
        OP_LOAD: pk_hdr.edge_status[e] = locked[e] ? EDGE_LOCKED : EDGE_UNMATCHED;
        default: pk_hdr.edge_status[e] = EDGE_NONE;
      endcase
    end
    pk_hdr.total_d = total[0];
    pk_hdr.total_w = total[1];
  end

  // drain
  logic drain_store_read;
  logic [6:0] drain_store_word;
  logic drain_grid_read;
  logic [6:0] drain_grid_word;
  logic stage_write;
  logic [1:0] stage_edge;
  logic [2:0] stage_index;
  logic [4:0][10:0] stage_value;
  logic stage_accept;
  logic drain_active;

  assign drain_active = (step == STEP_DRAIN);

  dme_lane_drain u_drain (
    .clk(gated_clk),
    .rst(rst),
    .start(drain_start),
    .format(kept),
    .level(level),
    .edge_words(region_words),
    .anchor_a(anchor_a),
    .anchor_b(anchor_b),
    .anchor_c(anchor_c),
    .shifts(winners[kept]),
    .stored(stored),
    .store_read(drain_store_read),
    .store_word(drain_store_word),
    .store_data(store_data[kept]),
    .grid_read(drain_grid_read),
    .grid_word(drain_grid_word),
    .grid_data(grid_data[54:0]),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_bits(pk_bits),
    .pk_last(pk_last),
    .pk_ready(pk_ready),
    .stage_write(stage_write),
    .stage_edge(stage_edge),
    .stage_index(stage_index),
    .stage_value(stage_value),
    .stage_accept(stage_accept),
    .done(drain_done)
  );

  // edge table traffic
  logic load_request;
  logic load_grant;
  logic load_busy;
  logic load_pending_seen;
  logic [6:0] load_slot;
  logic load_reverse;
  logic [2:0] load_level;
  logic [7:0] load_base;
  logic load_write_request;
  logic [7:0] load_write_address;
  logic [54:0] load_write_data;
  logic load_write_grant;
  logic [2:0][6:0] store_slot;
  logic [2:0] store_reverse;
  logic load_found;
  logic load_found_ctx;
  logic [1:0] load_found_edge;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      store_slot[e] = desc.edges[e].slot;
      store_reverse[e] = desc.edges[e].reverse;
    end
  end

  // loads of a context whose payload is in, one at a time
  always_comb begin
    load_found = 1'b0;
    load_found_ctx = 1'b0;
    load_found_edge = 2'd0;
    for (int k = 1; k >= 0; k--) begin
      for (int e = 2; e >= 0; e--) begin
        if (ctx_valid[k] && payload_complete[k] && (load_state[k][e] == LOAD_PENDING)
            && (wait_stores[k][e] == 4'd0)) begin
          load_found = 1'b1;
          load_found_ctx = 1'(k);
          load_found_edge = 2'(e);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      load_active <= 1'b0;
    end else if (load_done) begin
      load_active <= 1'b0;
    end else if (!load_active && load_found) begin
      load_active <= 1'b1;
      load_ctx <= load_found_ctx;
      load_edge <= load_found_edge;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || load_done || !load_active) begin
      load_pending_seen <= 1'b0;
    end else if (load_grant) begin
      load_pending_seen <= 1'b1;
    end
  end

  assign load_request = load_active && !load_busy && !load_pending_seen;
  assign load_slot = ctx_desc[load_ctx].edges[load_edge].slot;
  assign load_reverse = ctx_desc[load_ctx].edges[load_edge].reverse;
  assign load_level = ctx_desc[load_ctx].level;
  assign load_base = {load_ctx, 7'(load_edge * edge_words_of(load_level))};

  dme_lane_edges #(
    .INDEX(INDEX)
  ) u_edges (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst(rst),
    .store_level(level),
    .store_edge_words(region_words),
    .store_slot(store_slot),
    .store_reverse(store_reverse),
    .stage_write(stage_write),
    .stage_edge(stage_edge),
    .stage_index(stage_index),
    .stage_value(stage_value),
    .stage_accept(stage_accept),
    .stage_busy(stage_busy),
    .load_request(load_request),
    .load_slot(load_slot),
    .load_reverse(load_reverse),
    .load_level(load_level),
    .load_base(load_base),
    .load_grant(load_grant),
    .load_done(load_done),
    .load_matched(load_matched),
    .load_busy(load_busy),
    .write_request(load_write_request),
    .write_address(load_write_address),
    .write_data(load_write_data),
    .write_grant(load_write_grant),
    .et_req(et_req),
    .et_req_wr(et_req_wr),
    .et_req_slot(et_req_slot),
    .et_gnt(et_gnt),
    .et_wdata(et_wdata),
    .et_rvalid(et_rvalid),
    .et_rlane(et_rlane),
    .et_rword(et_rword),
    .et_rdata(et_rdata)
  );

  // grid port: pass reads first, the commit reads ahead of targets while the
  // target FIFO holds two words, bus writes last
  logic grid_ce;
  logic grid_we;
  logic [7:0] grid_address;
  logic [63:0] grid_wdata;
  logic payload_request;
  logic port_closing;

  // Bus and edge writes stop one cycle before the drain takes the port, since a
  // write granted then would reach the macro after the port has switched.
  assign port_closing = drain_active || ((step == STEP_REQUEST) && pk_req && pk_gnt);
  assign payload_request = (beat_count != 3'd0) && !port_closing;

  always_comb begin
    setup_grant = 1'b0;
    pass_target_grant = 1'b0;
    fill_target_grant = 1'b0;
    load_write_grant = 1'b0;
    beat_pop = 1'b0;
    if (setup_request) begin
      setup_grant = 1'b1;
    end else if (fill_target_request && pass_target_slack) begin
      fill_target_grant = 1'b1;
    end else if (pass_target_request) begin
      pass_target_grant = 1'b1;
    end else if (fill_target_request) begin
      fill_target_grant = 1'b1;
    end else if (load_write_request && !port_closing) begin
      load_write_grant = 1'b1;
    end else if (payload_request) begin
      beat_pop = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      grid_ce <= 1'b0;
      grid_we <= 1'b0;
    end else begin
      grid_ce <= setup_grant || pass_target_grant || fill_target_grant || load_write_grant || beat_pop;
      grid_we <= load_write_grant || beat_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (setup_grant) begin
      grid_address <= {head, setup_word};
    end else if (pass_target_grant) begin
      grid_address <= {head, pass_target_word};
    end else if (fill_target_grant) begin
      grid_address <= {head, fill_target_word};
    end else if (load_write_grant) begin
      grid_address <= load_write_address;
      grid_wdata <= {9'd0, load_write_data};
    end else if (beat_pop) begin
      grid_address <= {payload_ctx, payload_word};
      grid_wdata <= {9'd0, beat_fifo[beat_read]};
    end
  end

  dme_sram_grid u_grid (
    .clk(clk),
    .test_mode(test_mode),
    .ce(drain_active ? drain_grid_read : grid_ce),
    .we(!drain_active && grid_we),
    .addr(drain_active ? {head, drain_grid_word} : grid_address),
    .wdata(grid_wdata),
    .rdata(grid_data)
  );

  // candidate stores: predictions, then reconstructions, then code words
  for (genvar f = 0; f < 2; f++) begin : g_store
    logic write_en;
    logic [6:0] write_addr;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_comb begin
      if (prediction_write) begin
        write_en = 1'b1;
        write_addr = prediction_word;
        write_data = {53'd0, prediction[f]} << (11 * prediction_lane);
        write_mask = 64'h7ff << (11 * prediction_lane);
      end else if (commit_write) begin
        write_en = 1'b1;
        write_addr = commit_word;
        write_data = {53'd0, commit_value[f]} << (11 * commit_lane);
        write_mask = 64'h7ff << (11 * commit_lane);
      end else begin
        write_en = code_write[f];
        write_addr = code_word[f];
        write_data = code_data[f];
        write_mask = '1;
      end
    end

    dme_sram_candidate u_store (
      .clk(clk),
      .test_mode(test_mode),
      .read_en(drain_active ? (drain_store_read && (kept == 1'(f))) : fill_store_read),
      .read_addr(drain_active ? drain_store_word : fill_store_word),
      .read_data(store_data[f]),
      .write_en(write_en),
      .write_addr(write_addr),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

`ifndef SYNTHESIS
  // lane-level budget checks
  int turnaround_count;
  logic turnaround_open;
  int drain_count;

  always_ff @(posedge gated_clk) begin
    if (rst || triangle_start) begin
      turnaround_open <= 1'b0;
      turnaround_count <= 0;
    end else if (u_pass.issue && u_pass.c_last_pass && u_pass.c_pass && (u_pass.c_level != level)) begin
      turnaround_open <= 1'b1;
      turnaround_count <= 1;
    end else if (turnaround_open && level_start) begin
      turnaround_open <= 1'b0;
    end else if (turnaround_open) begin
      turnaround_count <= turnaround_count + 1;
    end
  end

  // the first prediction comes one cycle after the first issue of a level
  property level_turnaround;
    @(posedge gated_clk) disable iff (rst)
      (turnaround_open && level_start) |-> (turnaround_count + 1 <= 8);
  endproperty
  assert property (level_turnaround)
    else $error("lane %0d: level turnaround of %0d cycles", INDEX, turnaround_count + 1);

  always_ff @(posedge gated_clk) begin
    if (rst || (drain_start && !drain_active)) begin
      drain_count <= 1;
    end else if (drain_active && !(pk_valid && !pk_ready)) begin
      drain_count <= drain_count + 1;
    end
  end

  // counted from the grant; cycles that the packer holds back are not the lane's
  property drain_length;
    @(posedge gated_clk) disable iff (rst)
      (drain_done && (level == 3'd5)) |-> (drain_count <= 112);
  endproperty
  assert property (drain_length)
    else $error("lane %0d: level-5 drain of %0d cycles", INDEX, drain_count);
`endif

endmodule
