// Bit packer: grants one lane block or error block at a time, in rotating order,
// once the output buffer has room for all of its words. It writes the header word,
// packs the lane's chunks LSB first into 256-bit words and pads the block with zero
// words. The output buffer is a FIFO of words in one single-port SRAM whose port
// gives reads priority, and a two-word prefetch feeds the north beat register.
module dme_packer
  import dme_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic port_hold,

  input  logic [LANES-1:0] pk_req,
  input  block_hdr_t [LANES-1:0] pk_hdr,
  output logic [LANES-1:0] pk_gnt,
  input  logic [LANES-1:0] pk_valid,
  input  logic [LANES-1:0][63:0] pk_data,
  input  logic [LANES-1:0][6:0] pk_bits,
  input  logic [LANES-1:0] pk_last,
  output logic pk_ready,

  input  logic err_valid,
  output logic err_ready,
  input  error_req_t err_req,

  output logic [127:0] n_data,
  output logic n_valid,
  input  logic n_ready
);

  // Source LANES is the error request.
  localparam int SOURCES = LANES + 1;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int BUFFER_WORDS = 64;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_HEAD = 2'd1;
  localparam logic [1:0] STATE_DATA = 2'd2;
  localparam logic [1:0] STATE_PAD = 2'd3;

  logic [1:0] state_q;
  logic [6:0] reserved_q;
  logic read_go;

  // Only the wide data registers run on gclk, and each loads only under one of
  // the enable's terms. Control registers stay on clk so that rst always reaches
  // them and no request or n_ready cycle is missed.
  logic gate_enable;
  logic gclk;
  logic wr_valid_q;
  logic [6:0] stored_q;
  logic read_pending_q;
  logic [1:0] prefetch_count_q;

  assign gate_enable = (|pk_req) || err_valid || (state_q != STATE_IDLE) || wr_valid_q
                       || (stored_q != '0) || read_pending_q || (prefetch_count_q != '0);

  dme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gclk(gclk)
  );

  // requests and block sizes
  logic [SOURCES-1:0] source_req;
  logic [SOURCES-1:0][3:0] source_words;
  logic [SOURCES-1:0] source_fits;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_req[lane] = pk_req[lane];
      source_words[lane] = 4'(data_words(pk_hdr[lane].format, int'(pk_hdr[lane].level)));
    end
    source_req[LANES] = err_valid;
    source_words[LANES] = 4'd0;
    for (int source = 0; source < SOURCES; source++) begin
      source_fits[source] = (8'(reserved_q) + 8'(source_words[source]) + 8'd1) <= 8'(BUFFER_WORDS);
    end
  end

  // rotating pick, first request after the last grant
  logic [SOURCE_BITS-1:0] last_source_q;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] ahead_req;
  logic [SOURCES-1:0] ranked_req;
  logic [SOURCES-1:0] pick;
  logic [SOURCE_BITS-1:0] pick_index;
  logic [3:0] pick_words;
  block_hdr_t pick_hdr;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      after_last[source] = (SOURCE_BITS'(source) > last_source_q);
    end
  end

  assign ahead_req = source_req & after_last;
  assign ranked_req = (ahead_req != '0) ? ahead_req : source_req;
  assign pick = ranked_req & (~ranked_req + SOURCES'(1));

  always_comb begin
    pick_index = '0;
    pick_words = '0;
    pick_hdr = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (pick[source]) begin
        pick_index = pick_index | SOURCE_BITS'(source);
        pick_words = pick_words | source_words[source];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        pick_hdr = pick_hdr | pk_hdr[lane];
      end
    end
  end

  // room check and grant
  logic grant;
  logic grant_lane;
  logic grant_error;

  assign grant = (state_q == STATE_IDLE) && ((pick & source_fits) != '0);
  assign grant_error = grant && pick[LANES];
  assign grant_lane = grant && !pick[LANES];

  // The grant cycle never holds a decision, so the reservation can follow a
  // cycle later from the block registers.
  logic block_error_q;
  logic [LANES-1:0] block_select_q;
  logic [3:0] block_words_q;
  logic reserve_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_gnt <= '0;
      err_ready <= 1'b0;
      last_source_q <= '0;
      block_error_q <= 1'b0;
      block_select_q <= '0;
      block_words_q <= '0;
      reserve_q <= 1'b0;
    end else begin
      pk_gnt <= grant_lane ? pick[LANES-1:0] : '0;
      err_ready <= grant_error;
      reserve_q <= grant;
      if (grant) begin
        last_source_q <= pick_index;
        block_error_q <= pick[LANES];
        block_words_q <= pick_words;
      end
      if (grant_lane) begin
        block_select_q <= pick[LANES-1:0];
      end
    end
  end

  // header fields
  block_hdr_t block_hdr_q;
  error_req_t block_err_q;
  logic [255:0] header_word;

  always_ff @(posedge gclk) begin
    if (grant_lane) begin
      block_hdr_q <= pick_hdr;
    end
    if (grant_error) begin
      block_err_q <= err_req;
    end
  end

  assign header_word = block_error_q ? error_header(block_err_q) : block_header(block_hdr_q);

  // granted lane's chunk
  logic offer_valid;
  logic offer_last;
  logic [63:0] offer_data;
  logic [6:0] offer_bits;

  always_comb begin
    offer_valid = 1'b0;
    offer_last = 1'b0;
    offer_data = '0;
    offer_bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (block_select_q[lane]) begin
        offer_valid = offer_valid | pk_valid[lane];
        offer_last = offer_last | pk_last[lane];
        offer_data = offer_data | pk_data[lane];
        offer_bits = offer_bits | pk_bits[lane];
      end
    end
  end

  // chunk intake
  logic intake_q;
  logic push;
  logic pop;
  logic intake_next;
  logic [1:0] chunk_count_q;
  logic [1:0] chunk_count_next;
  logic chunk_head_q;
  logic chunk_tail_q;

  assign push = pk_ready && offer_valid;
  assign intake_next = grant_lane || (intake_q && !(push && offer_last));
  assign chunk_count_next = chunk_count_q + 2'(push) - 2'(pop);

  // pk_ready is registered, so it rises only with a FIFO entry to spare for the
  // chunk that may arrive while it falls. It stays low in the grant cycle, so a
  // lane that counts that cycle as granted and one that does not agree.
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_q <= 1'b0;
      pk_ready <= 1'b0;
      chunk_count_q <= '0;
      chunk_head_q <= 1'b0;
      chunk_tail_q <= 1'b0;
    end else begin
      intake_q <= intake_next;
      pk_ready <= intake_q && intake_next && (chunk_count_next <= 2'd1);
      chunk_count_q <= chunk_count_next;
      if (push) begin
        chunk_tail_q <= !chunk_tail_q;
      end
      if (pop) begin
        chunk_head_q <= !chunk_head_q;
      end
    end
  end

  logic [1:0][63:0] chunk_data_q;
  logic [1:0][6:0] chunk_bits_q;
  logic [1:0] chunk_last_q;

  always_ff @(posedge gclk) begin
    if (push) begin
      chunk_data_q[chunk_tail_q] <= offer_data;
      chunk_bits_q[chunk_tail_q] <= offer_bits;
      chunk_last_q[chunk_tail_q] <= offer_last;
    end
  end

  // chunk placement
  logic [63:0] chunk_data;
  logic [6:0] chunk_bits;
  logic chunk_last;
  logic [63:0] chunk_mask;
  logic [126:0] shifted;
  logic [7:0] fill_q;
  logic [8:0] fill_sum;

  assign chunk_data = chunk_data_q[chunk_head_q];
  assign chunk_bits = chunk_bits_q[chunk_head_q];
  assign chunk_last = chunk_last_q[chunk_head_q];

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      chunk_mask[bit_index] = (7'(bit_index) < chunk_bits);
    end
  end

  assign shifted = {63'd0, chunk_data & chunk_mask} << fill_q[5:0];
  assign fill_sum = {1'b0, fill_q} + 9'(chunk_bits);

  // A placed chunk waits one cycle before it is merged, which keeps the shifter
  // out of the path to the write register.
  logic place_valid_q;
  logic place_take;
  logic [1:0] place_part_q;
  logic place_done_q;
  logic place_last_q;
  logic [63:0] place_low_q;
  logic [62:0] place_high_q;

  assign pop = (chunk_count_q != '0) && ((state_q == STATE_HEAD) || (state_q == STATE_DATA))
               && (!place_valid_q || place_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
      place_valid_q <= 1'b0;
      place_part_q <= '0;
      place_done_q <= 1'b0;
      place_last_q <= 1'b0;
    end else begin
      if (pop) begin
        fill_q <= chunk_last ? 8'd0 : fill_sum[7:0];
        place_valid_q <= 1'b1;
        place_part_q <= fill_q[7:6];
        place_done_q <= fill_sum[8] || chunk_last;
        place_last_q <= chunk_last;
      end else if (place_take) begin
        place_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      place_low_q <= shifted[63:0];
      place_high_q <= shifted[126:64];
    end
  end

  // merge into the word
  logic [255:0] assembly_q;
  logic [3:0][63:0] merged;
  logic [63:0] spill;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      merged[part] = assembly_q[64 * part +: 64];
      if (place_part_q == 2'(part)) begin
        merged[part] = merged[part] | place_low_q;
      end
      if ((part > 0) && (place_part_q == 2'(part - 1))) begin
        merged[part] = merged[part] | {1'b0, place_high_q};
      end
    end
  end

  assign spill = (place_part_q == 2'd3) ? {1'b0, place_high_q} : 64'd0;

  // block sequence
  logic [3:0] words_left_q;
  logic emit;
  logic emit_ready;
  logic [255:0] emit_word;
  logic write_go;

  assign emit_ready = !wr_valid_q || write_go;

  always_comb begin
    emit = 1'b0;
    emit_word = merged;
    place_take = 1'b0;
    case (state_q)
      STATE_HEAD: begin
        emit = 1'b1;
        emit_word = header_word;
      end
      STATE_DATA: begin
        if (place_valid_q) begin
          if ((words_left_q == '0) || !place_done_q) begin
            place_take = 1'b1;
          end else begin
            emit = 1'b1;
            place_take = emit_ready;
          end
        end
      end
      STATE_PAD: begin
        emit = 1'b1;
        emit_word = assembly_q;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      words_left_q <= '0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (grant) begin
            state_q <= STATE_HEAD;
          end
        end
        STATE_HEAD: begin
          if (emit_ready) begin
            state_q <= block_error_q ? STATE_IDLE : STATE_DATA;
            words_left_q <= block_words_q;
          end
        end
        STATE_DATA: begin
          if (place_take) begin
            if (emit) begin
              words_left_q <= words_left_q - 4'd1;
            end
            if (place_last_q) begin
              state_q <= (emit && (words_left_q != 4'd1)) ? STATE_PAD : STATE_IDLE;
            end
          end
        end
        STATE_PAD: begin
          if (emit_ready) begin
            words_left_q <= words_left_q - 4'd1;
            if (words_left_q == 4'd1) begin
              state_q <= STATE_IDLE;
            end
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == STATE_HEAD) begin
      assembly_q <= '0;
    end else if ((state_q == STATE_DATA) && place_take) begin
      assembly_q <= emit ? {192'd0, spill} : merged;
    end else if ((state_q == STATE_PAD) && emit_ready) begin
      assembly_q <= '0;
    end
  end

  // write register
  logic [255:0] wr_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
    end else if (emit && emit_ready) begin
      wr_valid_q <= 1'b1;
    end else if (write_go) begin
      wr_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (emit && emit_ready) begin
      wr_word_q <= emit_word;
    end
  end

  // Reads come first, but only while the prefetch has a free word counting the
  // read in flight, so they take at most every other cycle in steady drain.
  logic [5:0] wr_ptr_q;
  logic [5:0] rd_ptr_q;
  logic [255:0] buffer_rdata;

  assign read_go = (stored_q != '0) && ((2'(read_pending_q) + prefetch_count_q) < 2'd2);
  assign write_go = wr_valid_q && !read_go;

  dme_sram_output u_buffer (
    .clk(clk),
    .test_mode(test_mode),
    .ce(read_go || write_go),
    .we(write_go),
    .addr(write_go ? wr_ptr_q : rd_ptr_q),
    .wdata(wr_word_q),
    .rdata(buffer_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      stored_q <= '0;
      reserved_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      if (write_go) begin
        wr_ptr_q <= wr_ptr_q + 6'd1;
      end
      if (read_go) begin
        rd_ptr_q <= rd_ptr_q + 6'd1;
      end
      stored_q <= stored_q + 7'(write_go) - 7'(read_go);
      reserved_q <= reserved_q - 7'(read_go) + (reserve_q ? 7'(block_words_q) + 7'd1 : 7'd0);
      read_pending_q <= read_go;
    end
  end

  // prefetch words
  logic [1:0][255:0] prefetch_word_q;
  logic prefetch_head_q;
  logic prefetch_tail_q;
  logic half_q;
  logic [127:0] head_beat;

  always_ff @(posedge gclk) begin
    if (read_pending_q) begin
      prefetch_word_q[prefetch_tail_q] <= buffer_rdata;
    end
  end

  assign head_beat = half_q ? prefetch_word_q[prefetch_head_q][255:128] : prefetch_word_q[prefetch_head_q][127:0];

  // north beat register
  logic hold;
  logic beat_load;
  logic pop_beat;
  logic pop_word;

  // n_ready reaches only the beat register's load and the prefetch pointers. The
  // beat on n_data at an edge under hold is lost, but the packer is always reset next.
  assign hold = port_hold || !pin_rst_n;
  assign beat_load = !n_valid || n_ready;
  assign pop_beat = beat_load && (prefetch_count_q != '0) && !hold;
  assign pop_word = pop_beat && half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      n_valid <= 1'b0;
      half_q <= 1'b0;
      prefetch_head_q <= 1'b0;
      prefetch_tail_q <= 1'b0;
      prefetch_count_q <= '0;
    end else begin
      if (hold) begin
        n_valid <= 1'b0;
      end else if (beat_load) begin
        n_valid <= (prefetch_count_q != '0);
      end
      if (pop_beat) begin
        half_q <= !half_q;
      end
      if (pop_word) begin
        prefetch_head_q <= !prefetch_head_q;
      end
      if (read_pending_q) begin
        prefetch_tail_q <= !prefetch_tail_q;
      end
      prefetch_count_q <= prefetch_count_q + 2'(read_pending_q) - 2'(pop_word);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      n_data <= head_beat;
    end
  end

endmodule
