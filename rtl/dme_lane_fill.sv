// Line-buffer fill for the encode lane. A walk one pass ahead of the consumer
// writes each lattice row of the previous level into one of three row slots of
// the line buffer, one value a cycle, read from both candidate stores. In pass A
// the first read of a vertex of the previous level commits it: its stored
// prediction and target are requantized with the winning shift, the
// reconstruction goes back to the store and the code is appended to the code area.
module dme_lane_fill
  import dme_lane_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [2:0] level,
  input  logic [2:0] edge_words,
  // consumer progress and winners
  input  logic [3:0] consumer_pass,
  input  logic [5:0] consumer_phase,
  input  logic [3:0] commit_ready,
  input  logic [1:0][5:1][3:0][2:0] winners,

  // commit target reads from the grid buffer
  output logic target_request,
  output logic [6:0] target_word,
  input  logic target_grant,
  input  logic [54:0] grid_data,

  // candidate store reads, both formats at one address
  output logic store_read,
  output logic [6:0] store_read_word,
  input  logic [1:0][63:0] store_data,

  // candidate store writes: reconstructions and code words
  input  logic prediction_write,
  output logic commit_write,
  output logic [6:0] commit_word,
  output logic [2:0] commit_lane,
  output logic [1:0][10:0] commit_value,
  output logic [1:0] code_write,
  output logic [1:0][6:0] code_word,
  output logic [1:0][63:0] code_data,
  output logic codes_written,

  // line buffer reads and slot state
  input  logic [1:0] read_slot_first,
  input  logic [4:0] read_position_first,
  input  logic [1:0] read_slot_second,
  input  logic [4:0] read_position_second,
  output logic [1:0][10:0] read_first,
  output logic [1:0][10:0] read_second,
  output logic [2:0][3:0] slot_pass,
  output logic [2:0][4:0] slot_row,
  output logic [2:0][4:0] slot_count
);

  function automatic logic [1:0] mod3(input logic [5:0] value);
    return 2'(value % 6'd3);
  endfunction

  function automatic logic [2:0] trailing_zeros(input logic [2:0] value);
    logic [2:0] count;
    if (value[0]) begin
      count = 3'd0;
    end else if (value[1]) begin
      count = 3'd1;
    end else if (value[2]) begin
      count = 3'd2;
    end else begin
      count = 3'd3;
    end
    return count;
  endfunction

  localparam logic SOURCE_STORE = 1'b0;
  localparam logic SOURCE_SAVED = 1'b1;

  // fill walk
  logic running;
  logic [2:0] w_level;
  logic w_pass;
  logic [4:0] w_row;
  logic [4:0] w_position;
  logic [1:0] w_base;
  logic [3:0] w_pidx;
  logic [4:2][4:0] pointer_word;
  logic [4:2][2:0] pointer_lane;

  logic [2:0] lattice_level;
  logic [5:0] w_n;
  logic [2:0] w_spread;
  logic w_edge_row;
  logic [4:0] w_a;
  logic [4:0] w_last;
  logic [1:0] w_slot;
  logic [5:0] w_last_use;
  logic [5:0] w_m;
  logic w_source;
  logic [4:0] w_line;
  logic [6:0] w_word;
  logic [2:0] w_lane;
  logic w_commit;
  logic [1:0] w_group;
  logic w_interior;
  logic [2:0] w_point_level;

  assign lattice_level = w_level - 3'd1;
  assign w_n = 6'd1 << lattice_level;
  assign w_spread = level - lattice_level;
  assign w_edge_row = (w_row < 5'd3);
  assign w_a = w_row - 5'd2;
  assign w_line = w_edge_row ? w_position - 5'd1 : w_position;

  always_comb begin
    w_source = SOURCE_STORE;
    w_commit = 1'b0;
    w_interior = 1'b0;
    w_point_level = lattice_level;
    w_m = 6'd0;
    w_word = 7'd0;
    w_lane = 3'd0;
    w_group = 2'd3;
    if (w_edge_row) begin
      w_last = w_n[4:0] - 5'd1;
      w_slot = mod3({4'd0, w_base} + {1'b0, w_row});
      w_group = w_row[1:0];
      w_m = {1'b0, w_position} << w_spread;
      w_word = 7'(w_row[1:0] * edge_words) + 7'(div5(w_m));
      w_lane = mod5(w_m);
      w_commit = !w_pass && w_position[0];
      case (w_row[1:0])
        2'd0: w_last_use = 6'd3;
        2'd1: w_last_use = 6'd1;
        default: w_last_use = 6'd2;
      endcase
    end else begin
      w_last = w_n[4:0] - w_a;
      w_slot = mod3({4'd0, w_base} + {1'b0, w_a});
      if (({1'b0, w_a} << 1) + 6'd1 < (w_n << 1) - 6'd2) begin
        w_last_use = 6'd3 + ({1'b0, w_a} << 1);
      end else begin
        w_last_use = w_n << 1;
      end
      if ((w_position == 5'd0) && (w_a == 5'd1)) begin
        w_source = SOURCE_SAVED;
      end else if (w_position == 5'd0) begin
        w_m = {1'b0, w_n[4:0] - w_a} << w_spread;
        w_word = 7'(2 * edge_words) + 7'(div5(w_m));
        w_lane = mod5(w_m);
      end else if (w_position == w_last) begin
        w_m = {1'b0, w_a} << w_spread;
        w_word = 7'(edge_words) + 7'(div5(w_m));
        w_lane = mod5(w_m);
      end else begin
        w_interior = 1'b1;
        w_point_level = lattice_level - trailing_zeros(w_a[2:0] | w_position[2:0]);
        w_word = interior_start(edge_words, w_point_level) + {2'd0, pointer_word[w_point_level]};
        w_lane = pointer_lane[w_point_level];
        w_commit = !w_pass && (w_point_level == lattice_level);
      end
    end
  end

  // slot state
  logic [2:0] slot_used;
  logic [2:0][5:0] slot_last_use;
  logic slot_free;

  always_comb begin
    slot_free = !slot_used[w_slot] || (slot_pass[w_slot] < consumer_pass)
      || ((slot_pass[w_slot] == consumer_pass) && (consumer_phase > slot_last_use[w_slot]));
  end

  // issue conditions
  logic s_valid;
  logic s_commit;
  logic r_valid;
  logic r_commit;
  logic c1_valid;
  logic c1_commit;
  logic c2_valid;
  logic c2_commit;
  logic commits_in_flight;
  logic [2:0] queue_count;
  logic cache_valid;
  logic [6:0] cache_word;
  logic cache_hit;
  logic need_grid;
  logic commit_allowed;
  logic issue;
  logic row_end;
  logic row_first;
  logic hazard_point;

  // With two points an edge, the last point of lattice row 1 is the edge-1
  // value committed three points earlier; it waits for that store write.
  assign hazard_point = (w_row == 5'd3) && (w_n == 6'd2) && row_end;
  logic pass_end;

  assign commits_in_flight = (s_valid && s_commit) || (r_valid && r_commit)
    || (c1_valid && c1_commit) || (c2_valid && c2_commit);
  assign cache_hit = cache_valid && (cache_word == w_word);
  assign need_grid = w_commit && !cache_hit;
  assign commit_allowed = !w_commit || ((consumer_pass + 4'd1 >= w_pidx) && commit_ready[w_group]);
  assign row_first = (w_line == 5'd0);
  assign target_request = running && need_grid && commit_allowed && (!row_first || slot_free);
  assign target_word = w_word;
  assign issue = running && (!row_first || slot_free) && commit_allowed && (!need_grid || target_grant)
    && !(hazard_point && (commits_in_flight || (queue_count != 3'd0)));
  assign row_end = (w_position == w_last);
  assign pass_end = row_end && (w_row == w_n[4:0] + 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      w_level <= 3'd2;
      w_pass <= 1'b0;
      w_row <= 5'd0;
      w_position <= 5'd1;
      w_base <= 2'd0;
      w_pidx <= 4'd2;
      pointer_word <= '0;
      pointer_lane <= '0;
      cache_valid <= 1'b0;
      cache_word <= 7'd0;
    end else if (start) begin
      running <= (level >= 3'd2);
      w_level <= 3'd2;
      w_pass <= 1'b0;
      w_row <= 5'd0;
      w_position <= 5'd1;
      w_base <= 2'd0;
      w_pidx <= 4'd2;
      pointer_word <= '0;
      pointer_lane <= '0;
      cache_valid <= 1'b0;
    end else if (issue) begin
      if (need_grid) begin
        cache_valid <= 1'b1;
        cache_word <= w_word;
      end
      if (w_interior) begin
        if (pointer_lane[w_point_level] == 3'd4) begin
          pointer_lane[w_point_level] <= 3'd0;
          pointer_word[w_point_level] <= pointer_word[w_point_level] + 5'd1;
        end else begin
          pointer_lane[w_point_level] <= pointer_lane[w_point_level] + 3'd1;
        end
      end
      if (pass_end) begin
        w_row <= 5'd0;
        w_position <= 5'd1;
        w_base <= mod3({4'd0, w_base} + w_n);
        w_pidx <= w_pidx + 4'd1;
        pointer_word <= '0;
        pointer_lane <= '0;
        if (!w_pass) begin
          w_pass <= 1'b1;
        end else if (w_level == level) begin
          running <= 1'b0;
        end else begin
          w_pass <= 1'b0;
          w_level <= w_level + 3'd1;
        end
      end else if (row_end) begin
        w_row <= w_row + 5'd1;
        w_position <= (w_row < 5'd2) ? 5'd1 : 5'd0;
      end else begin
        w_position <= w_position + 5'd1;
      end
    end
  end

  // slot claims at the first point of a row, counts at each write
  logic out_valid;
  logic [1:0] out_slot;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      slot_used <= '0;
      slot_pass <= '0;
      slot_row <= '0;
      slot_count <= '0;
      slot_last_use <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (issue && row_first && (w_slot == 2'(s))) begin
          slot_used[s] <= 1'b1;
          slot_pass[s] <= w_pidx;
          slot_row[s] <= w_row;
          slot_count[s] <= 5'd0;
          slot_last_use[s] <= w_last_use;
        end else if (out_valid && (out_slot == 2'(s))) begin
          slot_count[s] <= slot_count[s] + 5'd1;
        end
      end
    end
  end

  // stage S: SRAM addresses registered
  logic s_source;
  logic [1:0] s_slot;
  logic [4:0] s_position;
  logic [2:0] s_lane;
  logic [6:0] s_word;
  logic [1:0] s_group;
  logic [2:0] s_level;
  logic s_grid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      s_valid <= 1'b0;
      s_commit <= 1'b0;
      store_read <= 1'b0;
    end else begin
      s_valid <= issue;
      s_commit <= issue && w_commit;
      store_read <= issue && (w_source == SOURCE_STORE);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s_source <= w_source;
      s_slot <= w_slot;
      s_position <= w_line;
      s_lane <= w_lane;
      s_word <= w_word;
      s_group <= w_group;
      s_level <= lattice_level;
      s_keep <= (w_row == 5'd2) && ({1'b0, w_position} == w_n - 6'd1);
      s_grid <= need_grid;
      store_read_word <= w_word;
    end
  end

  // stage R: the macros read
  logic r_source;
  logic [1:0] r_slot;
  logic [4:0] r_position;
  logic [2:0] r_lane;
  logic [6:0] r_word;
  logic [1:0] r_group;
  logic [2:0] r_level;
  logic r_grid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      r_valid <= 1'b0;
      r_commit <= 1'b0;
    end else begin
      r_valid <= s_valid;
      r_commit <= s_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      r_source <= s_source;
      r_slot <= s_slot;
      r_position <= s_position;
      r_lane <= s_lane;
      r_word <= s_word;
      r_group <= s_group;
      r_level <= s_level;
      r_keep <= s_keep;
      r_grid <= s_grid;
    end
  end

  // stage C1: read data registered
  logic c1_source;
  logic [1:0] c1_slot;
  logic [4:0] c1_position;
  logic [2:0] c1_lane;
  logic [6:0] c1_word;
  logic [1:0] c1_group;
  logic [2:0] c1_level;
  logic [1:0][54:0] c1_store;
  logic [54:0] c1_grid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      c1_valid <= 1'b0;
      c1_commit <= 1'b0;
    end else begin
      c1_valid <= r_valid;
      c1_commit <= r_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      c1_source <= r_source;
      c1_slot <= r_slot;
      c1_position <= r_position;
      c1_lane <= r_lane;
      c1_word <= r_word;
      c1_group <= r_group;
      c1_level <= r_level;
      c1_keep <= r_keep;
      if (r_source == SOURCE_STORE) begin
        c1_store[0] <= store_data[0][54:0];
        c1_store[1] <= store_data[1][54:0];
      end
    end
    if (r_valid && r_grid) begin
      c1_grid <= grid_data;
    end
  end

  // lane select and the first requantizer stage
  logic [1:0][10:0] c1_value;
  logic [10:0] c1_target;
  logic [1:0][10:0] c1_code_max;
  logic [1:0][10:0] c1_code_min;
  logic [1:0][2:0] c1_shift;
  logic [1:0][10:0] c2_code;
  logic [1:0][10:0] c2_reconstruction;

  always_comb begin
    c1_target = c1_grid[11 * c1_lane +: 11];
    for (int f = 0; f < 2; f++) begin
      if ((c1_source == SOURCE_SAVED) && c2_valid && c2_keep) begin
        c1_value[f] = out_value[f];
      end else if (c1_source == SOURCE_SAVED) begin
        c1_value[f] = saved[f];
      end else begin
        c1_value[f] = c1_store[f][11 * c1_lane +: 11];
      end
      c1_code_min[f] = 11'd1 << (width_of(f[0], c1_level) - 4'd1);
      c1_code_max[f] = c1_code_min[f] - 11'd1;
      c1_shift[f] = winners[f][c1_level][c1_group];
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_commit
    dme_lane_requant u_requant (
      .clk(clk),
      .advance(c1_valid),
      .target(c1_target),
      .prediction(c1_value[f]),
      .shift(c1_shift[f]),
      .code_max(c1_code_max[f]),
      .code_min(c1_code_min[f]),
      .code(c2_code[f]),
      .reconstruction(c2_reconstruction[f])
    );
  end

  // stage C2
  logic [1:0] c2_slot;
  logic [4:0] c2_position;
  logic [2:0] c2_lane;
  logic [6:0] c2_word;
  logic [2:0] c2_level;
  logic [1:0][10:0] c2_value;
  logic c1_keep;
  logic r_keep;
  logic s_keep;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      c2_valid <= 1'b0;
      c2_commit <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_commit <= c1_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_slot <= c1_slot;
      c2_position <= c1_position;
      c2_lane <= c1_lane;
      c2_word <= c1_word;
      c2_level <= c1_level;
      c2_value <= c1_value;
      c2_keep <= c1_keep;
    end
  end

  // The first point of lattice row 1 is the edge-2 value committed just before
  // it, still on its way to the store, so it is kept from the fill output.
  logic [1:0][10:0] saved;
  logic c2_keep;

  always_ff @(posedge clk) begin
    if (c2_valid && c2_keep) begin
      saved <= out_value;
    end
  end

  // line buffer, three row slots of 16 values a format
  logic [1:0][2:0][15:0][10:0] line;
  logic [1:0][10:0] out_value;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      out_value[f] = c2_commit ? c2_reconstruction[f] : c2_value[f];
    end
  end

  assign out_valid = c2_valid;
  assign out_slot = c2_slot;

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      for (int f = 0; f < 2; f++) begin
        line[f][c2_slot][c2_position] <= out_value[f];
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      read_first[f] = line[f][read_slot_first][read_position_first];
      read_second[f] = line[f][read_slot_second][read_position_second];
    end
  end

  // reconstructions back to the stores; pass-B predictions go first, so the
  // reconstructions of the next level's first commits wait in a short queue
  logic [3:0][31:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic queue_pop;

  assign queue_pop = (queue_count != 3'd0) && !prediction_write;
  assign commit_write = queue_pop;
  assign commit_word = queue[queue_read][31:25];
  assign commit_lane = queue[queue_read][24:22];
  assign commit_value[1] = queue[queue_read][21:11];
  assign commit_value[0] = queue[queue_read][10:0];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (c2_valid && c2_commit) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, c2_valid && c2_commit} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid && c2_commit) begin
      queue[queue_write] <= {c2_word, c2_lane, c2_reconstruction[1], c2_reconstruction[0]};
    end
  end

  // code area packing, 64-bit words from word 115 on
  logic [1:0][74:0] pack;
  logic [1:0][6:0] pack_bits;
  logic [1:0][3:0] pack_index;
  logic [1:0] pending;
  logic [1:0][63:0] pending_data;
  logic [1:0][3:0] pending_index;
  logic [1:0] flushed;
  logic commits_finished;
  logic [1:0] port_free;

  assign commits_finished = (!running || (w_pidx > {level, 1'b0} - 4'd1)) && !commits_in_flight;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      port_free[f] = !prediction_write && !commit_write;
      code_write[f] = pending[f] && port_free[f];
      code_word[f] = CODE_BASE + {3'd0, pending_index[f]};
      code_data[f] = pending_data[f];
    end
  end

  assign codes_written = (&flushed) && !(|pending);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pack <= '0;
      pack_bits <= '0;
      pack_index <= '0;
      pending <= '0;
      flushed <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        logic [74:0] merged;
        logic [7:0] count;
        logic [10:0] code_mask;
        code_mask = ~(11'h7ff << width_of(f[0], c2_level));
        merged = pack[f] | (75'(c2_code[f] & code_mask) << pack_bits[f]);
        count = {1'b0, pack_bits[f]} + {4'd0, width_of(f[0], c2_level)};
        if (code_write[f]) begin
          pending[f] <= 1'b0;
        end
        if (c2_valid && c2_commit) begin
          if (count >= 8'd64) begin
            pending[f] <= 1'b1;
            pending_data[f] <= merged[63:0];
            pending_index[f] <= pack_index[f];
            pack_index[f] <= pack_index[f] + 4'd1;
            pack[f] <= {64'd0, merged[74:64]};
            pack_bits[f] <= 7'(count - 8'd64);
          end else begin
            pack[f] <= merged;
            pack_bits[f] <= count[6:0];
          end
        end else if (commits_finished && !flushed[f] && (!pending[f] || code_write[f])) begin
          flushed[f] <= 1'b1;
          if (pack_bits[f] != 7'd0) begin
            pending[f] <= 1'b1;
            pending_data[f] <= pack[f][63:0];
            pending_index[f] <= pack_index[f];
          end
        end
      end
    end
  end

`ifndef SYNTHESIS
  // a store read never overtakes the write of a commit to the same value; the
  // checks are armed by the first reset
  logic overtaken;
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_comb begin
    overtaken = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if ((2'(q) - queue_read) < queue_count[1:0] || (queue_count == 3'd4)) begin
        if ((queue[q][31:25] == w_word) && (queue[q][24:22] == w_lane)) begin
          overtaken = 1'b1;
        end
      end
    end
    if ((s_valid && s_commit && (s_word == w_word) && (s_lane == w_lane))
        || (r_valid && r_commit && (r_word == w_word) && (r_lane == w_lane))
        || (c1_valid && c1_commit && (c1_word == w_word) && (c1_lane == w_lane))
        || (c2_valid && c2_commit && (c2_word == w_word) && (c2_lane == w_lane))) begin
      overtaken = 1'b1;
    end
  end

  property read_after_commit;
    @(posedge clk) disable iff (rst || !checks_armed)
      (issue && (w_source == SOURCE_STORE) && !w_commit) |-> !overtaken;
  endproperty
  assert property (read_after_commit)
    else $error("fill read of word %0d lane %0d before its commit is written", w_word, w_lane);

  property code_word_kept;
    @(posedge clk) disable iff (rst || !checks_armed)
      (c2_valid && c2_commit) |-> !(pending[0] && !code_write[0] && ({1'b0, pack_bits[0]} + {4'd0, width_of(1'b0, c2_level)} >= 8'd64))
        && !(pending[1] && !code_write[1] && ({1'b0, pack_bits[1]} + {4'd0, width_of(1'b1, c2_level)} >= 8'd64));
  endproperty
  assert property (code_word_kept)
    else $error("code word completed while the previous one still waits");
`endif

endmodule
