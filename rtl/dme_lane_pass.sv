// Encode lane passes. The consumer walks each level in level order, one vertex a
// cycle, taking endpoints from the line buffer and targets from a prefetch FIFO
// of grid words; predict, quantize and accumulate follow in four stages. Pass A's
// best shift of a group is found as soon as its sums are final, and the
// five-way select of that group runs in the cycle after its last pass-B vertex.
module dme_lane_pass
  import dme_lane_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [2:0] level,
  input  logic [2:0] edge_words,
  input  logic [10:0] anchor_a,
  input  logic [10:0] anchor_b,
  input  logic [10:0] anchor_c,

  // target reads from the grid buffer
  output logic target_request,
  output logic target_slack,
  output logic [6:0] target_word,
  input  logic target_grant,
  input  logic [54:0] grid_data,

  // line buffer
  output logic [1:0] read_slot_first,
  output logic [4:0] read_position_first,
  output logic [1:0] read_slot_second,
  output logic [4:0] read_position_second,
  input  logic [1:0][10:0] read_first,
  input  logic [1:0][10:0] read_second,
  input  logic [2:0][3:0] slot_pass,
  input  logic [2:0][4:0] slot_row,
  input  logic [2:0][4:0] slot_count,

  // progress seen by the fill
  output logic [3:0] consumer_pass,
  output logic [5:0] consumer_phase,
  output logic [3:0] commit_ready,

  // pass-B predictions to the candidate stores
  output logic prediction_write,
  output logic [6:0] prediction_word,
  output logic [2:0] prediction_lane,
  output logic [1:0][10:0] prediction,

  // results
  output logic [1:0][5:1][3:0][2:0] winners,
  output logic [1:0][20:0] total,
  output logic [1:0][2:0] zero_error,
  output logic level_start,
  output logic done
);

  function automatic logic [1:0] mod3(input logic [5:0] value);
    return 2'(value % 6'd3);
  endfunction

  function automatic logic [4:0] row_tag(input logic [4:0] row);
    return (row == 5'd0) ? 5'd0 : row + 5'd2;
  endfunction

  // consumer walk
  logic running;
  logic [2:0] c_level;
  logic c_pass;
  logic [5:0] c_phase;
  logic [5:0] c_index;
  logic [1:0] c_base;
  logic [6:0] c_iword;
  logic [2:0] c_ilane;
  logic [3:0] c_pidx;

  logic [5:0] c_n;
  logic [2:0] c_spread;
  logic c_edge;
  logic [1:0] c_e;
  logic [5:0] c_m;
  logic [5:0] c_m_next;
  logic [5:0] c_row_pos;
  logic [4:0] c_a;
  logic c_odd_row;
  logic [5:0] c_last_index;
  logic c_last_row;
  logic c_last_in_phase;
  logic c_last_pass;
  logic [1:0] slot_first;
  logic [1:0] slot_second;
  logic [4:0] row_first;
  logic [4:0] row_second;
  logic [4:0] pos_first;
  logic [4:0] pos_second;
  logic [6:0] c_word;
  logic [2:0] c_lane;
  logic c_pop;

  assign c_n = 6'd1 << (c_level - 3'd1);
  assign c_spread = level - c_level;
  assign c_edge = (c_phase < 6'd3);
  assign c_e = c_phase[1:0];
  assign c_m = {c_index[4:0], 1'b1} << c_spread;
  assign c_m_next = c_m + (6'd2 << c_spread);
  assign c_row_pos = c_phase - 6'd2;
  assign c_a = c_row_pos[5:1];
  assign c_odd_row = c_row_pos[0];
  assign c_last_index = (c_n << 1) - c_row_pos - 6'd1;
  assign c_last_row = (c_row_pos == (c_n << 1) - 6'd2);

  always_comb begin
    if (c_edge) begin
      slot_first = mod3({4'd0, c_base} + {4'd0, c_e});
      slot_second = slot_first;
      row_first = {3'd0, c_e};
      row_second = row_first;
      pos_first = c_index[4:0] - 5'd1;
      pos_second = c_index[4:0];
      c_word = 7'(c_e * edge_words) + 7'(div5(c_m));
      c_lane = mod5(c_m);
      c_last_in_phase = (c_index == c_n - 6'd1);
      c_last_pass = c_last_in_phase && (c_e == 2'd2) && (c_level == 3'd1);
      c_pop = c_last_in_phase || (div5(c_m_next) != div5(c_m));
    end else begin
      slot_first = mod3({4'd0, c_base} + {1'b0, c_a});
      row_first = row_tag(c_a);
      if (c_odd_row) begin
        slot_second = mod3({4'd0, c_base} + {1'b0, c_a} + 6'd1);
        row_second = row_tag(c_a + 5'd1);
        pos_first = 5'((c_index + 6'd1) >> 1) - ((c_a == 5'd0) ? 5'd1 : 5'd0);
        pos_second = c_index[5:1];
      end else begin
        slot_second = slot_first;
        row_second = row_first;
        pos_first = c_index[5:1];
        pos_second = c_index[5:1] + 5'd1;
      end
      c_word = interior_start(edge_words, c_level) + c_iword;
      c_lane = c_ilane;
      c_last_in_phase = (c_index == c_last_index);
      c_last_pass = c_last_in_phase && c_last_row;
      c_pop = c_last_pass || (c_ilane == 3'd4);
    end
  end

  assign read_slot_first = slot_first;
  assign read_slot_second = slot_second;
  assign read_position_first = pos_first;
  assign read_position_second = pos_second;

  // readiness of endpoints and target
  logic endpoints_ready;
  logic corner_first;
  logic corner_second;

  assign corner_first = c_edge && (c_index == 6'd0);
  assign corner_second = c_edge && (c_index == c_n - 6'd1);
  logic [2:0] fifo_count;
  logic issue;

  always_comb begin
    if (c_level == 3'd1) begin
      endpoints_ready = 1'b1;
    end else begin
      endpoints_ready = (corner_first || ((slot_pass[slot_first] == c_pidx)
        && (slot_row[slot_first] == row_first) && (slot_count[slot_first] > pos_first)))
        && (corner_second || ((slot_pass[slot_second] == c_pidx)
        && (slot_row[slot_second] == row_second) && (slot_count[slot_second] > pos_second)));
    end
  end

  assign issue = running && endpoints_ready && (fifo_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      c_level <= 3'd1;
      c_pass <= 1'b0;
      c_phase <= 6'd0;
      c_index <= 6'd0;
      c_base <= 2'd0;
      c_iword <= 7'd0;
      c_ilane <= 3'd0;
      c_pidx <= 4'd0;
    end else if (start) begin
      running <= (level != 3'd0);
      c_level <= 3'd1;
      c_pass <= 1'b0;
      c_phase <= 6'd0;
      c_index <= 6'd0;
      c_base <= 2'd0;
      c_iword <= 7'd0;
      c_ilane <= 3'd0;
      c_pidx <= 4'd0;
    end else if (issue) begin
      if (c_last_pass) begin
        c_phase <= 6'd0;
        c_index <= 6'd0;
        c_pidx <= c_pidx + 4'd1;
        c_base <= (c_level == 3'd1) ? 2'd0 : mod3({4'd0, c_base} + c_n);
        if (!c_pass) begin
          c_pass <= 1'b1;
        end else if (c_level == level) begin
          running <= 1'b0;
        end else begin
          c_pass <= 1'b0;
          c_level <= c_level + 3'd1;
        end
      end else if (c_edge) begin
        if (!c_last_in_phase) begin
          c_index <= c_index + 6'd1;
        end else if (c_e == 2'd2) begin
          c_phase <= 6'd3;
          c_index <= 6'd1;
          c_iword <= 7'd0;
          c_ilane <= 3'd0;
        end else begin
          c_phase <= c_phase + 6'd1;
          c_index <= 6'd0;
        end
      end else begin
        if (c_ilane == 3'd4) begin
          c_ilane <= 3'd0;
          c_iword <= c_iword + 7'd1;
        end else begin
          c_ilane <= c_ilane + 3'd1;
        end
        if (c_last_in_phase) begin
          c_phase <= c_phase + 6'd1;
          c_index <= 6'd1;
        end else begin
          c_index <= c_index + (c_odd_row ? 6'd1 : 6'd2);
        end
      end
    end
  end

  assign consumer_pass = c_pidx;
  assign consumer_phase = c_phase;
  assign level_start = issue && !c_pass && (c_phase == 6'd0) && (c_index == 6'd0);

  // target prefetch walk, one grid word a step
  logic p_running;
  logic [2:0] p_level;
  logic p_pass;
  logic [1:0] p_phase;
  logic [4:0] p_index;
  logic [6:0] p_iword;
  logic [5:0] p_n;
  logic [2:0] p_spread;
  logic [5:0] p_m;
  logic [5:0] p_m_prev;
  logic p_need;
  logic p_last_in_phase;
  logic p_step;
  logic p_end_pass;
  logic inflight_1;
  logic inflight_2;

  assign p_n = 6'd1 << (p_level - 3'd1);
  assign p_spread = level - p_level;
  assign p_m = {p_index, 1'b1} << p_spread;
  assign p_m_prev = p_m - (6'd2 << p_spread);

  always_comb begin
    if (p_phase != 2'd3) begin
      p_need = (p_index == 5'd0) || (div5(p_m) != div5(p_m_prev));
      target_word = 7'(p_phase * edge_words) + 7'(div5(p_m));
      p_last_in_phase = ({1'b0, p_index} == p_n - 6'd1);
      p_end_pass = p_last_in_phase && (p_phase == 2'd2) && (p_level == 3'd1);
    end else begin
      p_need = 1'b1;
      target_word = interior_start(edge_words, p_level) + p_iword;
      p_last_in_phase = (p_iword == interior_words(p_level) - 7'd1);
      p_end_pass = p_last_in_phase;
    end
  end

  assign target_slack = (({1'b0, fifo_count} + {2'b00, inflight_1} + {2'b00, inflight_2}) >= 4'd2);
  assign target_request = p_running && p_need
    && (({1'b0, fifo_count} + {2'b00, inflight_1} + {2'b00, inflight_2}) < 4'd4);
  assign p_step = p_running && (p_need ? target_grant : 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      p_running <= 1'b0;
      p_level <= 3'd1;
      p_pass <= 1'b0;
      p_phase <= 2'd0;
      p_index <= 5'd0;
      p_iword <= 7'd0;
    end else if (start) begin
      p_running <= (level != 3'd0);
      p_level <= 3'd1;
      p_pass <= 1'b0;
      p_phase <= 2'd0;
      p_index <= 5'd0;
      p_iword <= 7'd0;
    end else if (p_step) begin
      if (p_end_pass) begin
        p_phase <= 2'd0;
        p_index <= 5'd0;
        if (!p_pass) begin
          p_pass <= 1'b1;
        end else if (p_level == level) begin
          p_running <= 1'b0;
        end else begin
          p_pass <= 1'b0;
          p_level <= p_level + 3'd1;
        end
      end else if (p_phase != 2'd3) begin
        if (!p_last_in_phase) begin
          p_index <= p_index + 5'd1;
        end else if (p_phase == 2'd2) begin
          p_phase <= 2'd3;
          p_iword <= 7'd0;
        end else begin
          p_phase <= p_phase + 2'd1;
          p_index <= 5'd0;
        end
      end else begin
        p_iword <= p_iword + 7'd1;
      end
    end
  end

  // target FIFO of grid words, filled two cycles after each grant
  logic [3:0][54:0] fifo_word;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic fifo_pop;
  logic [54:0] fifo_head;

  assign fifo_head = fifo_word[fifo_read];
  assign fifo_pop = issue && c_pop;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      inflight_1 <= 1'b0;
      inflight_2 <= 1'b0;
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      inflight_1 <= target_request && target_grant;
      inflight_2 <= inflight_1;
      if (inflight_2) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, inflight_2} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (inflight_2) begin
      fifo_word[fifo_write] <= grid_data;
    end
  end

  // fetch
  logic f_valid;
  logic f_pass;
  logic [1:0] f_group;
  logic f_first;
  logic f_last_group;
  logic f_last_pass;
  logic [2:0] f_level;
  logic [1:0][10:0] f_end_a;
  logic [1:0][10:0] f_end_b;
  logic [10:0] f_target;
  logic [6:0] f_word;
  logic [2:0] f_lane;
  logic [10:0] anchor_first;
  logic [10:0] anchor_second;

  always_comb begin
    case (c_e)
      2'd0: begin
        anchor_first = anchor_a;
        anchor_second = anchor_b;
      end
      2'd1: begin
        anchor_first = anchor_b;
        anchor_second = anchor_c;
      end
      default: begin
        anchor_first = anchor_c;
        anchor_second = anchor_a;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      f_pass <= c_pass;
      f_group <= c_edge ? c_e : 2'd3;
      f_first <= c_edge ? (c_index == 6'd0) : ((c_phase == 6'd3) && (c_index == 6'd1));
      f_last_group <= c_last_in_phase && (c_edge || c_last_row);
      f_last_pass <= c_last_pass;
      f_level <= c_level;
      f_target <= fifo_head[11 * c_lane +: 11];
      f_word <= c_word;
      f_lane <= c_lane;
      for (int f = 0; f < 2; f++) begin
        f_end_a[f] <= ((c_level == 3'd1) || corner_first) ? anchor_first : read_first[f];
        f_end_b[f] <= ((c_level == 3'd1) || corner_second) ? anchor_second : read_second[f];
      end
    end
  end

  // predict
  logic p_valid;
  logic p_pass_b;
  logic [1:0] p_group;
  logic p_first;
  logic p_last_group;
  logic p_last_pass;
  logic [2:0] p_vlevel;
  logic [1:0][10:0] p_prediction;
  logic [10:0] p_target;
  logic [6:0] p_word;
  logic [2:0] p_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      p_pass_b <= f_pass;
      p_group <= f_group;
      p_first <= f_first;
      p_last_group <= f_last_group;
      p_last_pass <= f_last_pass;
      p_vlevel <= f_level;
      p_target <= f_target;
      p_word <= f_word;
      p_lane <= f_lane;
      for (int f = 0; f < 2; f++) begin
        p_prediction[f] <= 11'(({1'b0, f_end_a[f]} + {1'b0, f_end_b[f]} + 12'd1) >> 1);
      end
    end
  end

  assign prediction_write = p_valid && p_pass_b;
  assign prediction_word = p_word;
  assign prediction_lane = p_lane;
  assign prediction = p_prediction;

  // quantize
  logic q_valid;
  logic q_pass_b;
  logic [1:0] q_group;
  logic q_first;
  logic q_last_group;
  logic q_last_pass;
  logic [2:0] q_vlevel;
  logic [1:0][12:0] q_residual;
  logic [1:0][10:0] code_max;
  logic [1:0][10:0] code_min;
  logic [1:0][3:0][12:0] difference;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      code_min[f] = 11'd1 << (width_of(f[0], p_vlevel) - 4'd1);
      code_max[f] = code_min[f] - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid) begin
      q_pass_b <= p_pass_b;
      q_group <= p_group;
      q_first <= p_first;
      q_last_group <= p_last_group;
      q_last_pass <= p_last_pass;
      q_vlevel <= p_vlevel;
      for (int f = 0; f < 2; f++) begin
        q_residual[f] <= {2'b00, p_target} - {2'b00, p_prediction[f]};
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_format
    for (genvar k = 0; k < 4; k++) begin : g_shift
      dme_quantizer #(
        .SHIFT(k)
      ) u_quantizer (
        .clk(clk),
        .pass_b(p_pass_b),
        .target(p_target),
        .prediction(p_prediction[f]),
        .code_max(code_max[f]),
        .code_min(code_min[f]),
        .residual(q_residual[f]),
        .difference(difference[f][k])
      );
    end
  end

  logic e_valid;
  logic e_pass_b;
  logic [1:0] e_group;
  logic e_first;
  logic e_last_group;
  logic e_last_pass;
  logic [2:0] e_vlevel;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid) begin
      e_pass_b <= q_pass_b;
      e_group <= q_group;
      e_first <= q_first;
      e_last_group <= q_last_group;
      e_last_pass <= q_last_pass;
      e_vlevel <= q_vlevel;
    end
  end

  // accumulate the 64 error sums
  logic [1:0][3:0][3:0][19:0] sum_a;
  logic [1:0][3:0][3:0][19:0] sum_b;

  always_ff @(posedge clk) begin
    if (e_valid) begin
      for (int f = 0; f < 2; f++) begin
        for (int k = 0; k < 4; k++) begin
          logic [19:0] base;
          logic [11:0] magnitude;
          if (e_first) begin
            base = 20'd0;
          end else if (e_pass_b) begin
            base = sum_b[f][e_group][k];
          end else begin
            base = sum_a[f][e_group][k];
          end
          magnitude = difference[f][k][11:0] ^ {12{difference[f][k][12]}};
          if (e_pass_b) begin
            sum_b[f][e_group][k] <= base + {8'd0, magnitude} + {19'd0, difference[f][k][12]};
          end else begin
            sum_a[f][e_group][k] <= base + {8'd0, magnitude} + {19'd0, difference[f][k][12]};
          end
        end
      end
    end
  end

  // group finished in a pass
  logic final_valid;
  logic final_pass_b;
  logic [1:0] final_group;
  logic final_last_pass;
  logic [2:0] final_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= e_valid && e_last_group;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      final_pass_b <= e_pass_b;
      final_group <= e_group;
      final_last_pass <= e_last_pass;
      final_level <= e_vlevel;
    end
  end

  // pass A's best, two compare stages
  logic best_valid;
  logic [1:0] best_group;
  logic [1:0][19:0] best_low_sum;
  logic [1:0][19:0] best_high_sum;
  logic [1:0] best_low_index;
  logic [1:0] best_high_index;
  logic [1:0][3:0][19:0] best_sum;
  logic [1:0][3:0][1:0] best_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= final_valid && !final_pass_b;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid && !final_pass_b) begin
      best_group <= final_group;
      for (int f = 0; f < 2; f++) begin
        if (sum_a[f][final_group][1] < sum_a[f][final_group][0]) begin
          best_low_sum[f] <= sum_a[f][final_group][1];
          best_low_index[f] <= 1'b1;
        end else begin
          best_low_sum[f] <= sum_a[f][final_group][0];
          best_low_index[f] <= 1'b0;
        end
        if (sum_a[f][final_group][3] < sum_a[f][final_group][2]) begin
          best_high_sum[f] <= sum_a[f][final_group][3];
          best_high_index[f] <= 1'b1;
        end else begin
          best_high_sum[f] <= sum_a[f][final_group][2];
          best_high_index[f] <= 1'b0;
        end
      end
    end
    if (best_valid) begin
      for (int f = 0; f < 2; f++) begin
        if (best_high_sum[f] < best_low_sum[f]) begin
          best_sum[f][best_group] <= best_high_sum[f];
          best_shift[f][best_group] <= {1'b1, best_high_index[f]};
        end else begin
          best_sum[f][best_group] <= best_low_sum[f];
          best_shift[f][best_group] <= {1'b0, best_low_index[f]};
        end
      end
    end
  end

  // five-way select: candidate 0 is pass A's best, 1 to 4 are shifts 4 to 7
  logic select_valid;
  logic [1:0] select_group;
  logic select_last_pass;
  logic [2:0] select_level;
  logic [1:0][19:0] select_sum;
  logic [1:0][4:0][19:0] candidate;
  logic [1:0][4:0] wins;
  logic [1:0][2:0] win_shift;
  logic [1:0][19:0] win_sum;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      candidate[f][0] = best_sum[f][final_group];
      for (int k = 0; k < 4; k++) begin
        candidate[f][k + 1] = sum_b[f][final_group][k];
      end
      for (int i = 0; i < 5; i++) begin
        wins[f][i] = 1'b1;
        for (int j = 0; j < 5; j++) begin
          if (j < i) begin
            wins[f][i] = wins[f][i] && (candidate[f][i] < candidate[f][j]);
          end else if (j > i) begin
            wins[f][i] = wins[f][i] && (candidate[f][i] <= candidate[f][j]);
          end
        end
      end
      win_shift[f] = 3'd0;
      win_sum[f] = 20'd0;
      for (int i = 0; i < 5; i++) begin
        if (wins[f][i]) begin
          win_shift[f] = (i == 0) ? {1'b0, best_shift[f][final_group]} : 3'(i + 3);
          win_sum[f] = candidate[f][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= final_valid && final_pass_b;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid && final_pass_b) begin
      select_group <= final_group;
      select_last_pass <= final_last_pass;
      select_level <= final_level;
      for (int f = 0; f < 2; f++) begin
        select_sum[f] <= win_sum[f];
        winners[f][final_level][final_group] <= win_shift[f];
        if (final_last_pass && (final_level == 3'd1)) begin
          winners[f][1][3] <= 3'd0;
        end
      end
    end
  end

  // totals and locked-edge zero checks
  always_ff @(posedge clk) begin
    if (rst || start) begin
      total <= '0;
      zero_error <= '1;
      done <= 1'b0;
    end else begin
      done <= select_valid && select_last_pass && (select_level == level);
      if (select_valid) begin
        for (int f = 0; f < 2; f++) begin
          total[f] <= total[f] + {1'b0, select_sum[f]};
          if (select_group != 2'd3) begin
            zero_error[f][select_group] <= zero_error[f][select_group] && (select_sum[f] == 20'd0);
          end
        end
      end
    end
  end

  // commits of a group may issue three cycles after its last pass-B vertex
  logic [3:0][1:0] since_last;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      since_last <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if ((since_last[g] != 2'd0) && (since_last[g] != 2'd3)) begin
          since_last[g] <= since_last[g] + 2'd1;
        end
      end
      if (issue && c_last_pass && !c_pass) begin
        since_last <= '0;
      end else if (issue && c_pass && c_last_in_phase && (c_edge || c_last_row)) begin
        since_last[c_edge ? c_e : 2'd3] <= 2'd1;
        if (c_last_pass && (c_level == 3'd1)) begin
          since_last[3] <= 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      commit_ready[g] = (since_last[g] == 2'd3);
    end
  end

endmodule
