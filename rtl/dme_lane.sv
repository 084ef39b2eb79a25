// Encode lane. It holds two triangles in the two halves of its grid buffer: one
// being encoded and the next, whose payload and loaded edges are written in
// meanwhile. A triangle takes its corners from the grid writes, runs both
// passes of every level through the pass and fill units, picks its format,
// waits until its stored slots are free and then drains to the packer. The
// next triangle starts once the drain has read its last word, because the
// drain keeps its own copy of everything else. Captures of the bus, the events
// and the return bus run on the free clock; the rest is gated, with the reset
// opening the gate.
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
  output logic lane_idle,
  output logic lane_quiet,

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
  logic handover;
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
      if (handover) begin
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
      ctx_valid_next[k] = (ctx_valid[k] && !(handover && (head == 1'(k))))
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
      lane_idle <= 1'b1;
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
      if (handover) begin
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
      lane_idle <= !take_desc && (ctx_valid_next == 2'b00) && !payload_open_next
        && (beat_count_next == 3'd0);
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

  // The reset opens the gate, so that every gated flop is reset whatever state
  // the lane starts in.
  assign busy = (|ctx_valid) || (beat_count != 3'd0) || stage_busy || drain_running;
  assign gate_enable = busy || busy_q || bus_hit || rst;

  // active triangle
  lane_desc_t desc;
  logic [2:0] level;
  logic [2:0] region_words;
  logic [2:0] locked;
  logic [2:0] stored;

  assign desc = ctx_desc[head];
  assign level = desc.level;
  assign region_words = edge_words_of(level);

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      locked[e] = (load_state[head][e] == LOAD_LOCKED);
      stored[e] = (desc.edges[e].op == OP_STORE);
    end
  end

  // lane sequence
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_PASSES = 3'd1;
  localparam logic [2:0] STEP_DECIDE = 3'd2;
  localparam logic [2:0] STEP_REQUEST = 3'd3;
  localparam logic [2:0] STEP_DRAIN = 3'd4;

  logic [2:0] step;
  logic triangle_start;
  logic triangle_go;
  logic [10:0] anchor_a;
  logic [10:0] anchor_b;
  logic [10:0] anchor_c;
  logic [2:0] corner_ok;
  logic passes_done;
  logic codes_written;
  logic [1:0] within_bound;
  logic [1:0] exact_format;
  logic drain_start;
  logic drain_running;
  logic drain_reads_done;
  logic scratch_busy;
  logic start_ctx;
  logic start_ready;
  logic [2:0] start_locked;
  logic stores_free;
  logic [63:0] grid_data;
  logic grid_ce;
  logic grid_we;
  logic [7:0] grid_address;
  logic [63:0] grid_wdata;
  logic drain_port;

  assign drain_start = (step == STEP_REQUEST) && pk_req && pk_gnt;

  // The next triangle may start in the cycle of the hand-over, so the start
  // looks at the context that will be the head. A grid write in flight to it
  // may still carry a corner.
  assign start_ctx = (step == STEP_DRAIN) ? !head : head;
  assign start_ready = ctx_valid[start_ctx] && payload_complete[start_ctx]
    && (load_state[start_ctx][0] != LOAD_PENDING) && (load_state[start_ctx][1] != LOAD_PENDING)
    && (load_state[start_ctx][2] != LOAD_PENDING)
    && !(grid_ce && grid_we && (grid_address[7] == start_ctx));

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      start_locked[e] = (load_state[start_ctx][e] == LOAD_LOCKED);
    end
  end

  always_comb begin
    stores_free = 1'b1;
    for (int e = 0; e < 3; e++) begin
      if (stored[e] && ((wait_stores[head][e] != 4'd0) || (wait_loads[head][e] != 4'd0))) begin
        stores_free = 1'b0;
      end
    end
  end

  // Corner values are taken from the grid writes of each context, payload and
  // loaded edges alike, so the start needs no grid reads. A loaded edge is
  // written after the payload and so replaces the payload's corners.
  logic [1:0][5:0][10:0] corner_value;
  logic write_ctx;
  logic [2:0] write_level;
  logic [2:0] write_region;
  logic [5:0] write_corner;
  logic [5:0][6:0] corner_address;
  logic [5:0][2:0] corner_position;

  assign write_ctx = grid_address[7];
  assign write_level = ctx_desc[write_ctx].level;
  assign write_region = edge_words_of(write_level);
  assign write_corner = 6'd1 << write_level;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      corner_address[j] = 7'((j / 2) * write_region);
      corner_position[j] = 3'd0;
      if (j % 2 == 1) begin
        corner_address[j] = corner_address[j] + {4'd0, div5(write_corner)};
        corner_position[j] = mod5(write_corner);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grid_ce && grid_we && !drain_port) begin
      for (int j = 0; j < 6; j++) begin
        if (grid_address[6:0] == corner_address[j]) begin
          corner_value[write_ctx][j] <= grid_wdata[11 * corner_position[j] +: 11];
        end
      end
    end
  end

  logic [10:0] corner_a0;
  logic [10:0] corner_b0;
  logic [10:0] corner_b1;
  logic [10:0] corner_c1;
  logic [10:0] corner_c2;
  logic [10:0] corner_a2;

  assign corner_a0 = corner_value[start_ctx][0];
  assign corner_b0 = corner_value[start_ctx][1];
  assign corner_b1 = corner_value[start_ctx][2];
  assign corner_c1 = corner_value[start_ctx][3];
  assign corner_c2 = corner_value[start_ctx][4];
  assign corner_a2 = corner_value[start_ctx][5];

  // format decision, made once the passes and the code area are complete and
  // the previous drain has let go of its copy registers
  logic passes_finished;
  logic decide_now;
  logic decide_go;
  logic [1:0] within_next;
  logic kept_next;
  logic kept;
  logic met_bound;
  logic exact;
  logic [1:0] exact_q;

  assign passes_finished = (step == STEP_PASSES) && !triangle_start
    && ((level == 3'd0) || passes_done);
  assign decide_now = passes_finished || (step == STEP_DECIDE);
  assign decide_go = decide_now && codes_written && !drain_running;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      within_next[f] = ({3'd0, total[f]} <= desc.bound);
    end
    if (desc.enable[0] && within_next[0] && exact_format[0]) begin
      kept_next = 1'b0;
    end else begin
      kept_next = desc.enable[1];
    end
  end

  // copies that the drain and the edge stores work from
  logic drain_ctx;
  logic drain_format;
  logic [2:0] drain_level;
  logic [2:0] drain_edge_words;
  logic [2:0] drain_stored;
  logic [2:0][6:0] drain_slot;
  logic [2:0] drain_reverse;
  logic [10:0] drain_anchor_a;
  logic [10:0] drain_anchor_b;
  logic [10:0] drain_anchor_c;
  logic [5:1][3:0][2:0] drain_shifts;

  always_ff @(posedge gated_clk) begin
    if (decide_go) begin
      within_bound <= within_next;
      exact_q <= exact_format;
      kept <= kept_next;
      drain_ctx <= head;
      drain_format <= kept_next;
      drain_level <= level;
      drain_edge_words <= region_words;
      drain_stored <= stored;
      drain_anchor_a <= anchor_a;
      drain_anchor_b <= anchor_b;
      drain_anchor_c <= anchor_c;
      drain_shifts <= winners[kept_next];
      for (int e = 0; e < 3; e++) begin
        drain_slot[e] <= desc.edges[e].slot;
        drain_reverse[e] <= desc.edges[e].reverse;
      end
    end
  end

  // The head context is released once the drain has read its last word and
  // the stored edges are back from their scratch words.
  assign handover = (step == STEP_DRAIN) && drain_reads_done && !scratch_busy;
  assign triangle_go = start_ready && ((step == STEP_IDLE) || handover);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      triangle_start <= 1'b0;
      pk_req <= 1'b0;
    end else begin
      triangle_start <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (start_ready) begin
            step <= STEP_PASSES;
          end
        end
        STEP_PASSES: begin
          if (passes_finished) begin
            step <= decide_go ? STEP_REQUEST : STEP_DECIDE;
          end
        end
        STEP_DECIDE: begin
          if (decide_go) begin
            step <= STEP_REQUEST;
          end
        end
        STEP_REQUEST: begin
          if (pk_req && pk_gnt) begin
            step <= STEP_DRAIN;
          end
        end
        default: begin
          if (handover) begin
            step <= start_ready ? STEP_PASSES : STEP_IDLE;
          end
        end
      endcase
      if (triangle_go) begin
        anchor_a <= (start_locked[0] || !start_locked[2]) ? corner_a0 : corner_a2;
        anchor_b <= start_locked[0] ? corner_b0 : corner_b1;
        anchor_c <= start_locked[1] ? corner_c1 : corner_c2;
        corner_ok[0] <= 1'b1;
        corner_ok[1] <= !(start_locked[1] && start_locked[0] && (corner_b1 != corner_b0));
        corner_ok[2] <= !(start_locked[2] && ((start_locked[1] && (corner_c2 != corner_c1))
          || (start_locked[0] && (corner_a2 != corner_a0))));
        triangle_start <= 1'b1;
      end
      if (decide_go) begin
        pk_req <= stores_free;
      end else if (step == STEP_REQUEST) begin
        pk_req <= !(pk_req && pk_gnt) && stores_free;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drain_running <= 1'b0;
    end else if (drain_start) begin
      drain_running <= 1'b1;
    end else if (drain_done) begin
      drain_running <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (handover) begin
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
  logic scratch_write;
  logic [1:0] scratch_edge;
  logic [2:0] scratch_index;
  logic [54:0] scratch_values;

  assign drain_port = drain_running && !drain_reads_done;

  dme_lane_drain u_drain (
    .clk(gated_clk),
    .rst(rst),
    .start(drain_start),
    .format(drain_format),
    .level(drain_level),
    .edge_words(drain_edge_words),
    .anchor_a(drain_anchor_a),
    .anchor_b(drain_anchor_b),
    .anchor_c(drain_anchor_c),
    .shifts(drain_shifts),
    .stored(drain_stored),
    .store_read(drain_store_read),
    .store_word(drain_store_word),
    .store_data(store_data[drain_format]),
    .grid_read(drain_grid_read),
    .grid_word(drain_grid_word),
    .grid_data(grid_data[54:0]),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_bits(pk_bits),
    .pk_last(pk_last),
    .pk_ready(pk_ready),
    .scratch_write(scratch_write),
    .scratch_edge(scratch_edge),
    .scratch_index(scratch_index),
    .scratch_values(scratch_values),
    .reads_done(drain_reads_done),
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
  logic scratch_read;
  logic [6:0] scratch_read_word;
  logic load_found;
  logic load_found_ctx;
  logic [1:0] load_found_edge;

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
    .store_start(drain_start),
    .store_level(drain_level),
    .store_edge_words(drain_edge_words),
    .store_mask(drain_stored),
    .store_slot(drain_slot),
    .store_reverse(drain_reverse),
    .scratch_write(scratch_write),
    .scratch_edge(scratch_edge),
    .scratch_index(scratch_index),
    .scratch_read(scratch_read),
    .scratch_word(scratch_read_word),
    .scratch_data(store_data[!drain_format][54:0]),
    .scratch_busy(scratch_busy),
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

  // The passes of a triangle's last level leave the grid port free in about
  // three cycles of four, where the lower levels and the drain keep it busy,
  // so the dispatch prefers a lane in this phase for the next payload.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_quiet <= 1'b0;
    end else begin
      lane_quiet <= (step == STEP_PASSES) && (level != 3'd0)
        && (consumer_pass >= {level, 1'b0} - 4'd2) && (consumer_pass < {level, 1'b0});
    end
  end

  // grid port: pass reads first, the commit reads ahead of targets while the
  // target FIFO holds two words, bus writes last
  logic payload_request;
  logic port_closing;

  // Bus and edge writes stop one cycle before the drain takes the port, since a
  // write granted then would reach the macro after the port has switched.
  assign port_closing = drain_port || drain_start;
  assign payload_request = (beat_count != 3'd0) && !port_closing;

  always_comb begin
    pass_target_grant = 1'b0;
    fill_target_grant = 1'b0;
    load_write_grant = 1'b0;
    beat_pop = 1'b0;
    if (fill_target_request && pass_target_slack) begin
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
      grid_ce <= pass_target_grant || fill_target_grant || load_write_grant || beat_pop;
      grid_we <= load_write_grant || beat_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_target_grant) begin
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
    .ce(drain_port ? drain_grid_read : grid_ce),
    .we(!drain_port && grid_we),
    .addr(drain_port ? {drain_ctx, drain_grid_word} : grid_address),
    .wdata(grid_wdata),
    .rdata(grid_data)
  );

  // candidate stores: predictions, then reconstructions, then code words. While
  // a triangle drains, the store of the format not sent holds the decoded words
  // of its stored edges in its edge regions, which that triangle no longer needs.
  logic [6:0] scratch_write_word;

  assign scratch_write_word = 7'(scratch_edge * drain_edge_words) + {4'd0, scratch_index};

  for (genvar f = 0; f < 2; f++) begin : g_store
    logic read_en;
    logic [6:0] read_addr;
    logic write_en;
    logic [6:0] write_addr;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_comb begin
      if (drain_port && (drain_format == 1'(f))) begin
        read_en = drain_store_read;
        read_addr = drain_store_word;
      end else if (scratch_read && (drain_format != 1'(f))) begin
        read_en = 1'b1;
        read_addr = scratch_read_word;
      end else begin
        read_en = fill_store_read;
        read_addr = fill_store_word;
      end
    end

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
      end else if (scratch_write && (drain_format != 1'(f))) begin
        write_en = 1'b1;
        write_addr = scratch_write_word;
        write_data = {9'd0, scratch_values};
        write_mask = '1;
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
      .read_en(read_en),
      .read_addr(read_addr),
      .read_data(store_data[f]),
      .write_en(write_en),
      .write_addr(write_addr),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

`ifndef SYNTHESIS
  // lane-level budget checks, armed by the first reset because a random start
  // state means nothing before it
  int turnaround_count;
  logic turnaround_open;
  int drain_count;
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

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
    @(posedge gated_clk) disable iff (rst || !checks_armed)
      (turnaround_open && level_start) |-> (turnaround_count + 1 <= 8);
  endproperty
  assert property (level_turnaround)
    else $error("lane %0d: level turnaround of %0d cycles", INDEX, turnaround_count + 1);

  always_ff @(posedge gated_clk) begin
    if (rst || drain_start) begin
      drain_count <= 1;
    end else if (drain_running && !(pk_valid && !pk_ready)) begin
      drain_count <= drain_count + 1;
    end
  end

  // counted from the grant; cycles that the packer holds back are not the lane's
  property drain_length;
    @(posedge gated_clk) disable iff (rst || !checks_armed)
      (drain_done && (drain_level == 3'd5)) |-> (drain_count <= 112);
  endproperty
  assert property (drain_length)
    else $error("lane %0d: level-5 drain of %0d cycles", INDEX, drain_count);
`endif

endmodule
