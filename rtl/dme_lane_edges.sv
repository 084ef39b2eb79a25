// Edge-table traffic of a lane. The drain leaves the decoded words of stored
// edges in scratch words of a candidate store; they are read back one edge at a
// time, assembled in slot order in a staging array and written as three words
// after the grant. A loaded edge's three words are captured from the return bus,
// checked against the triangle's level and rewritten into the edge region of
// its grid slot, one value a cycle, with the reverse mapping applied.
module dme_lane_edges
  import dme_lane_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,

  // stores of the draining triangle
  input  logic store_start,
  input  logic [2:0] store_level,
  input  logic [2:0] store_edge_words,
  input  logic [2:0] store_mask,
  input  logic [2:0][6:0] store_slot,
  input  logic [2:0] store_reverse,
  input  logic scratch_write,
  input  logic [1:0] scratch_edge,
  input  logic [2:0] scratch_index,
  output logic scratch_read,
  output logic [6:0] scratch_word,
  input  logic [54:0] scratch_data,
  output logic scratch_busy,
  output logic stage_busy,

  // load requests
  input  logic load_request,
  input  logic [6:0] load_slot,
  input  logic load_reverse,
  input  logic [2:0] load_level,
  input  logic [7:0] load_base,
  output logic load_grant,
  output logic load_done,
  output logic load_matched,
  output logic load_busy,

  // loaded edge writes into the grid buffer
  output logic write_request,
  output logic [7:0] write_address,
  output logic [54:0] write_data,
  input  logic write_grant,

  // edge table
  output logic et_req,
  output logic et_req_wr,
  output logic [6:0] et_req_slot,
  input  logic et_gnt,
  output logic [127:0] et_wdata,
  input  logic et_rvalid,
  input  logic [2:0] et_rlane,
  input  logic [1:0] et_rword,
  input  logic [127:0] et_rdata
);

  localparam logic [1:0] STAGE_FREE = 2'd0;
  localparam logic [1:0] STAGE_FILL = 2'd1;
  localparam logic [1:0] STAGE_FULL = 2'd2;
  localparam logic [1:0] STAGE_SEND = 2'd3;

  // read-back of the scratch words, one edge at a time into a free staging
  logic [2:0] readback_pending;
  logic [2:0] edge_written;
  logic reading;
  logic [1:0] read_edge;
  logic [2:0] read_index;
  logic read_valid;
  logic [1:0] read_valid_edge;
  logic [2:0] read_valid_index;
  logic stage_write;
  logic [1:0] stage_edge;
  logic [2:0] stage_index;
  logic [4:0][10:0] stage_value;
  logic readback_found;
  logic [1:0] readback_edge;
  logic [1:0] stage_state;

  always_comb begin
    readback_found = 1'b0;
    readback_edge = 2'd0;
    for (int e = 2; e >= 0; e--) begin
      if (readback_pending[e] && edge_written[e]) begin
        readback_found = 1'b1;
        readback_edge = 2'(e);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      readback_pending <= '0;
      edge_written <= '0;
      reading <= 1'b0;
      read_valid <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      read_valid <= scratch_read;
      stage_write <= read_valid;
      if (store_start) begin
        readback_pending <= store_mask;
        edge_written <= '0;
      end else if (scratch_write && (scratch_index == store_edge_words - 3'd1)) begin
        edge_written[scratch_edge] <= 1'b1;
      end
      if (reading) begin
        read_index <= read_index + 3'd1;
        if (read_index == store_edge_words - 3'd1) begin
          reading <= 1'b0;
          readback_pending[read_edge] <= 1'b0;
        end
      end else if (readback_found && (stage_state == STAGE_FREE) && !read_valid && !stage_write) begin
        reading <= 1'b1;
        read_edge <= readback_edge;
        read_index <= 3'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (scratch_read) begin
      read_valid_edge <= read_edge;
      read_valid_index <= read_index;
    end
    if (read_valid) begin
      stage_edge <= read_valid_edge;
      stage_index <= read_valid_index;
      for (int j = 0; j < 5; j++) begin
        stage_value[j] <= scratch_data[11 * j +: 11];
      end
    end
  end

  assign scratch_read = reading;
  assign scratch_word = 7'(read_edge * store_edge_words) + {4'd0, read_index};
  assign scratch_busy = |readback_pending;

  // staging in slot order
  logic [32:0][10:0] stage;
  logic [6:0] stage_slot;
  logic [2:0] stage_level;
  logic [1:0] send_word;
  logic [5:0] corner;
  logic last_word;

  assign corner = 6'd1 << store_level;
  assign last_word = (stage_index == store_edge_words - 3'd1);
  assign stage_busy = (stage_state != STAGE_FREE) || scratch_busy || read_valid || stage_write;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 33; i++) begin
      logic hit;
      logic [10:0] value;
      hit = 1'b0;
      value = 11'd0;
      for (int j = 0; j < 5; j++) begin
        logic [5:0] m;
        logic [5:0] slot_index;
        m = 6'(5 * stage_index) + 6'(j);
        slot_index = store_reverse[stage_edge] ? (corner - m) : m;
        if (stage_write && (m <= corner) && (slot_index == 6'(i))) begin
          hit = 1'b1;
          value = stage_value[j];
        end
      end
      if (hit) begin
        stage[i] <= value;
      end else if (stage_state == STAGE_FREE) begin
        stage[i] <= 11'd0;
      end
    end
  end

  // edge-table requests, one at a time, stores first
  logic request_open;
  logic request_store;
  logic load_waiting;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_state <= STAGE_FREE;
      et_req <= 1'b0;
      et_req_wr <= 1'b0;
      et_req_slot <= 7'd0;
      request_open <= 1'b0;
      request_store <= 1'b0;
      send_word <= 2'd0;
      load_waiting <= 1'b0;
    end else begin
      if (stage_write) begin
        if (stage_state == STAGE_FREE) begin
          stage_slot <= store_slot[stage_edge];
          stage_level <= store_level;
        end
        stage_state <= last_word ? STAGE_FULL : STAGE_FILL;
      end
      if (et_req && et_gnt) begin
        et_req <= 1'b0;
        if (request_store) begin
          stage_state <= STAGE_SEND;
          send_word <= 2'd0;
        end else begin
          load_waiting <= 1'b1;
        end
      end else if (!request_open && (stage_state == STAGE_FULL)) begin
        et_req <= 1'b1;
        et_req_wr <= 1'b1;
        et_req_slot <= stage_slot;
        request_open <= 1'b1;
        request_store <= 1'b1;
      end else if (!request_open && load_request) begin
        et_req <= 1'b1;
        et_req_wr <= 1'b0;
        et_req_slot <= load_slot;
        request_open <= 1'b1;
        request_store <= 1'b0;
      end
      if (stage_state == STAGE_SEND) begin
        send_word <= send_word + 2'd1;
        if (send_word == 2'd2) begin
          stage_state <= STAGE_FREE;
          request_open <= 1'b0;
        end
      end
      // the table is free once the three words are in; the rewrite into the
      // grid buffer may then wait for the port while a store goes ahead
      if (load_waiting && (&loaded_valid)) begin
        request_open <= 1'b0;
        load_waiting <= 1'b0;
      end
    end
  end

  assign load_grant = et_req && et_gnt && !request_store;

  logic [383:0] stage_image;

  always_comb begin
    stage_image = '0;
    for (int i = 0; i < 33; i++) begin
      stage_image[11 * i +: 11] = stage[i];
    end
    stage_image[365:363] = stage_level;
  end

  assign et_wdata = stage_image[128 * send_word +: 128];

  // loaded words from the return bus
  logic [2:0][127:0] loaded;
  logic [2:0] loaded_valid;

  always_ff @(posedge clk) begin
    if (rst || load_grant) begin
      loaded_valid <= '0;
    end else if (et_rvalid && (et_rlane == 3'(INDEX))) begin
      loaded_valid[et_rword] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (et_rvalid && (et_rlane == 3'(INDEX))) begin
      loaded[et_rword] <= et_rdata;
    end
  end

  // rewrite of the edge region, one word a cycle
  logic [383:0] load_image;
  logic copying;
  logic [2:0] copy_word;
  logic [2:0] load_words;
  logic [32:0][10:0] slot_value;
  logic [32:0][10:0] edge_value;

  assign load_image = {loaded[2], loaded[1], loaded[0]};
  assign load_words = edge_words_of(load_level);
  assign load_busy = request_open && !request_store;

  // slot values in the triangle's edge order, zero past the end corner
  always_comb begin
    for (int m = 0; m < 33; m++) begin
      slot_value[m] = load_image[11 * m +: 11];
    end
    for (int m = 0; m < 33; m++) begin
      edge_value[m] = 11'd0;
      for (int l = 0; l < 6; l++) begin
        if ((load_level == 3'(l)) && (m <= (1 << l))) begin
          edge_value[m] = load_reverse ? slot_value[(1 << l) - m] : slot_value[m];
        end
      end
    end
  end

  always_comb begin
    write_data = '0;
    for (int w = 0; w < 7; w++) begin
      if (copy_word == 3'(w)) begin
        for (int j = 0; j < 5; j++) begin
          if (5 * w + j < 33) begin
            write_data[11 * j +: 11] = edge_value[5 * w + j];
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      copying <= 1'b0;
      load_done <= 1'b0;
      load_matched <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (load_waiting && (&loaded_valid)) begin
        if (load_image[365:363] == load_level) begin
          copying <= 1'b1;
          copy_word <= 3'd0;
        end else begin
          load_done <= 1'b1;
          load_matched <= 1'b0;
        end
      end
      if (copying && write_grant) begin
        copy_word <= copy_word + 3'd1;
        if (copy_word == load_words - 3'd1) begin
          copying <= 1'b0;
          load_done <= 1'b1;
          load_matched <= 1'b1;
        end
      end
    end
  end

  assign write_request = copying;
  assign write_address = load_base + {5'd0, copy_word};

endmodule
