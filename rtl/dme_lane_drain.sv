// Drain of one encoded triangle to the packer. It sends the anchors and winning
// shifts, the packed code area of the kept format and then the last level's
// words, whose codes it makes five at a time from the stored predictions and
// targets. Decoded words of stored edges are written to scratch words, from
// which the edge stores read them back, so the drain never waits for the edge
// table. The whole pipeline holds while the packer cannot take its output, and
// the macros' read enables hold with it so that their read data stays valid.
// Its inputs are copies that stay put until it is done.
module dme_lane_drain
  import dme_lane_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic format,
  input  logic [2:0] level,
  input  logic [2:0] edge_words,
  input  logic [10:0] anchor_a,
  input  logic [10:0] anchor_b,
  input  logic [10:0] anchor_c,
  input  logic [5:1][3:0][2:0] shifts,
  input  logic [2:0] stored,

  // reads
  output logic store_read,
  output logic [6:0] store_word,
  input  logic [63:0] store_data,
  output logic grid_read,
  output logic [6:0] grid_word,
  input  logic [54:0] grid_data,

  // packer
  output logic pk_valid,
  output logic [63:0] pk_data,
  output logic [6:0] pk_bits,
  output logic pk_last,
  input  logic pk_ready,

  // decoded edge words to the scratch words
  output logic scratch_write,
  output logic [1:0] scratch_edge,
  output logic [2:0] scratch_index,
  output logic [54:0] scratch_values,

  output logic reads_done,
  output logic done
);

  localparam logic [1:0] ITEM_HEAD = 2'd0;
  localparam logic [1:0] ITEM_HEAD_MORE = 2'd1;
  localparam logic [1:0] ITEM_CODE = 2'd2;
  localparam logic [1:0] ITEM_WORD = 2'd3;

  logic [6:0] head_bits;
  logic [9:0] area_bits;
  logic [3:0] area_words;
  logic [5:0] corner;
  logic [3:0] width;
  logic [95:0] head;

  assign head_bits = 7'd33 + 7'(12 * level);
  assign area_bits = code_area_bits(format, level);
  assign area_words = 4'((area_bits + 10'd63) >> 6);
  assign corner = 6'd1 << level;
  assign width = width_of(format, level);

  always_comb begin
    head = '0;
    head[10:0] = anchor_a;
    head[21:11] = anchor_b;
    head[32:22] = anchor_c;
    for (int l = 1; l <= 5; l++) begin
      if (l <= level) begin
        for (int g = 0; g < 4; g++) begin
          head[33 + 12 * (l - 1) + 3 * g +: 3] = shifts[l][g];
        end
      end
    end
  end

  // item walk, the first item issued with the grant
  logic advance;
  logic walking;
  logic issuing;
  logic [1:0] i_kind;
  logic [1:0] i_edge;
  logic [6:0] i_index;
  logic i_last;
  logic [1:0] next_kind;
  logic [1:0] next_edge;
  logic [6:0] next_index;

  always_comb begin
    i_last = 1'b0;
    next_kind = i_kind;
    next_edge = i_edge;
    next_index = i_index + 7'd1;
    case (i_kind)
      ITEM_HEAD: begin
        next_index = 7'd0;
        next_edge = 2'd0;
        if (head_bits > 7'd64) begin
          next_kind = ITEM_HEAD_MORE;
        end else if (area_words != 4'd0) begin
          next_kind = ITEM_CODE;
        end else begin
          next_kind = ITEM_WORD;
        end
      end
      ITEM_HEAD_MORE: begin
        next_index = 7'd0;
        next_edge = 2'd0;
        next_kind = (area_words != 4'd0) ? ITEM_CODE : ITEM_WORD;
      end
      ITEM_CODE: begin
        if (i_index == 7'(area_words) - 7'd1) begin
          next_kind = ITEM_WORD;
          next_index = 7'd0;
          next_edge = 2'd0;
        end
      end
      default: begin
        if (i_edge != 2'd3) begin
          if (i_index == 7'(edge_words) - 7'd1) begin
            next_index = 7'd0;
            if (i_edge != 2'd2) begin
              next_edge = i_edge + 2'd1;
            end else if (level >= 3'd2) begin
              next_edge = 2'd3;
            end else begin
              i_last = 1'b1;
            end
          end
        end else if (i_index == interior_words(level) - 7'd1) begin
          i_last = 1'b1;
        end
      end
    endcase
  end

  assign issuing = walking || start;

  // stage 1: macro addresses
  logic d1_valid;
  logic [1:0] d1_kind;
  logic [1:0] d1_edge;
  logic [6:0] d1_index;
  logic d1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      d1_valid <= 1'b0;
      i_kind <= ITEM_HEAD;
      i_edge <= 2'd0;
      i_index <= 7'd0;
    end else if (start || advance) begin
      d1_valid <= issuing;
      if (issuing) begin
        walking <= !i_last;
        i_kind <= i_last ? ITEM_HEAD : next_kind;
        i_edge <= i_last ? 2'd0 : next_edge;
        i_index <= i_last ? 7'd0 : next_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((start || advance) && issuing) begin
      d1_kind <= i_kind;
      d1_edge <= i_edge;
      d1_index <= i_index;
      d1_last <= i_last;
      if (i_kind == ITEM_CODE) begin
        store_word <= CODE_BASE + i_index;
      end else if (i_edge == 2'd3) begin
        store_word <= interior_start(edge_words, level) + i_index;
      end else begin
        store_word <= 7'(i_edge * edge_words) + i_index;
      end
    end
  end

  assign grid_word = store_word;
  assign store_read = d1_valid && advance && ((d1_kind == ITEM_CODE) || (d1_kind == ITEM_WORD));
  assign grid_read = d1_valid && advance && (d1_kind == ITEM_WORD);

  // stage 2: the macros read
  logic d2_valid;
  logic [1:0] d2_kind;
  logic [1:0] d2_edge;
  logic [6:0] d2_index;
  logic d2_last;

  // stage 3: read data registered
  logic d3_valid;
  logic [1:0] d3_kind;
  logic [1:0] d3_edge;
  logic [6:0] d3_index;
  logic d3_last;
  logic [63:0] d3_store;
  logic [54:0] d3_grid;

  // stage 4: requantized
  logic d4_valid;
  logic [1:0] d4_kind;
  logic [1:0] d4_edge;
  logic [6:0] d4_index;
  logic d4_last;
  logic [63:0] d4_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
    end else if (advance) begin
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d2_kind <= d1_kind;
      d2_edge <= d1_edge;
      d2_index <= d1_index;
      d2_last <= d1_last;
      d3_kind <= d2_kind;
      d3_edge <= d2_edge;
      d3_index <= d2_index;
      d3_last <= d2_last;
      d3_store <= store_data;
      d3_grid <= grid_data;
      d4_kind <= d3_kind;
      d4_edge <= d3_edge;
      d4_index <= d3_index;
      d4_last <= d3_last;
      d4_store <= d3_store;
    end
  end

  // five requantizers with the group's winning shift
  logic [10:0] code_min;
  logic [10:0] code_max;
  logic [2:0] d3_shift;
  logic [4:0][10:0] code;
  logic [4:0][10:0] reconstruction;

  assign code_min = 11'd1 << (width - 4'd1);
  assign code_max = code_min - 11'd1;
  assign d3_shift = (level == 3'd0) ? 3'd0 : shifts[level][d3_edge];

  for (genvar j = 0; j < 5; j++) begin : g_lane
    dme_lane_requant u_requant (
      .clk(clk),
      .advance(advance),
      .target(d3_grid[11 * j +: 11]),
      .prediction(d3_store[11 * j +: 11]),
      .shift(d3_shift),
      .code_max(code_max),
      .code_min(code_min),
      .code(code[j]),
      .reconstruction(reconstruction[j])
    );
  end

  // codes of the word, compacted and packed
  logic [6:0] base_m;
  logic [4:0][10:0] compact;
  logic [2:0] count;
  logic [8:0] interior_left;
  logic [54:0] packed_codes;
  logic [4:0][10:0] masked;

  assign base_m = 7'(5 * d4_index);
  assign interior_left = interior_values(level) - 9'(5 * d4_index);

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      masked[j] = code[j] & ~(11'h7ff << width);
    end
    compact = masked;
    count = 3'd0;
    if (d4_edge != 2'd3) begin
      if (!d4_index[0]) begin
        compact[0] = masked[1];
        compact[1] = masked[3];
        count = (base_m + 7'd1 < {1'b0, corner}) ? 3'd1 : 3'd0;
        if (base_m + 7'd3 < {1'b0, corner}) begin
          count = 3'd2;
        end
      end else begin
        compact[0] = masked[0];
        compact[1] = masked[2];
        compact[2] = masked[4];
        count = (base_m < {1'b0, corner}) ? 3'd1 : 3'd0;
        if (base_m + 7'd2 < {1'b0, corner}) begin
          count = 3'd2;
        end
        if (base_m + 7'd4 < {1'b0, corner}) begin
          count = 3'd3;
        end
      end
    end else begin
      count = (interior_left > 9'd4) ? 3'd5 : interior_left[2:0];
    end
  end

  always_comb begin
    packed_codes = '0;
    case (width)
      4'd1: begin
        for (int i = 0; i < 5; i++) begin
          packed_codes[i +: 1] = compact[i][0:0];
        end
      end
      4'd2: begin
        for (int i = 0; i < 5; i++) begin
          packed_codes[2 * i +: 2] = compact[i][1:0];
        end
      end
      4'd4: begin
        for (int i = 0; i < 5; i++) begin
          packed_codes[4 * i +: 4] = compact[i][3:0];
        end
      end
      4'd7: begin
        for (int i = 0; i < 5; i++) begin
          packed_codes[7 * i +: 7] = compact[i][6:0];
        end
      end
      4'd8: begin
        for (int i = 0; i < 5; i++) begin
          packed_codes[8 * i +: 8] = compact[i][7:0];
        end
      end
      4'd10: begin
        for (int i = 0; i < 5; i++) begin
          packed_codes[10 * i +: 10] = compact[i][9:0];
        end
      end
      default: begin
        for (int i = 0; i < 5; i++) begin
          packed_codes[11 * i +: 11] = compact[i];
        end
      end
    endcase
  end

  // chunk of this item
  logic [63:0] chunk;
  logic [6:0] chunk_bits;
  logic [54:0] keep;
  logic chunk_last;

  always_comb begin
    keep = ~(55'h7f_ffff_ffff_ffff << (7'(count) * 7'(width)));
    chunk_last = d4_last;
    case (d4_kind)
      ITEM_HEAD: begin
        chunk = head[63:0];
        chunk_bits = (head_bits > 7'd64) ? 7'd64 : head_bits;
        chunk_last = (level == 3'd0);
      end
      ITEM_HEAD_MORE: begin
        chunk = {32'd0, head[95:64]};
        chunk_bits = head_bits - 7'd64;
      end
      ITEM_CODE: begin
        chunk = d4_store;
        if (d4_index == 7'(area_words) - 7'd1) begin
          chunk_bits = 7'(area_bits - 10'(64 * d4_index));
        end else begin
          chunk_bits = 7'd64;
        end
        chunk = chunk & ~(64'hffff_ffff_ffff_ffff << chunk_bits);
        if (chunk_bits == 7'd64) begin
          chunk = d4_store;
        end
      end
      default: begin
        chunk = {9'd0, packed_codes & keep};
        chunk_bits = 7'(count) * 7'(width);
      end
    endcase
  end

  // decoded edge values
  logic [10:0] corner_first;
  logic [10:0] corner_second;
  logic [4:0][10:0] edge_value;
  logic scratch_need;

  always_comb begin
    case (d4_edge)
      2'd0: begin
        corner_first = anchor_a;
        corner_second = anchor_b;
      end
      2'd1: begin
        corner_first = anchor_b;
        corner_second = anchor_c;
      end
      default: begin
        corner_first = anchor_c;
        corner_second = anchor_a;
      end
    endcase
    for (int j = 0; j < 5; j++) begin
      logic [6:0] m;
      m = base_m + 7'(j);
      if (m == 7'd0) begin
        edge_value[j] = corner_first;
      end else if (m == {1'b0, corner}) begin
        edge_value[j] = corner_second;
      end else if (m[0]) begin
        edge_value[j] = reconstruction[j];
      end else begin
        edge_value[j] = d4_store[11 * j +: 11];
      end
    end
  end

  assign scratch_need = d4_valid && (d4_kind == ITEM_WORD) && (d4_edge != 2'd3) && stored[d4_edge];
  assign advance = !pk_valid || pk_ready;

  // scratch writes, registered ahead of the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= scratch_need && advance;
    end
  end

  always_ff @(posedge clk) begin
    if (scratch_need && advance) begin
      scratch_edge <= d4_edge;
      scratch_index <= d4_index[2:0];
      for (int j = 0; j < 5; j++) begin
        scratch_values[11 * j +: 11] <= edge_value[j];
      end
    end
  end

  // every read has its data registered once nothing is left before stage 3
  assign reads_done = !walking && !d1_valid && !d2_valid;

  // output register
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pk_valid <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (advance) begin
        pk_valid <= d4_valid && (chunk_bits != 7'd0);
        if (d4_valid && d4_last) begin
          finishing <= 1'b1;
        end
      end else if (pk_ready) begin
        pk_valid <= 1'b0;
      end
      if (finishing && (!pk_valid || pk_ready)) begin
        finishing <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && d4_valid) begin
      pk_data <= chunk;
      pk_bits <= chunk_bits;
      pk_last <= chunk_last;
    end
  end

endmodule
