// Edge-table traffic of a lane. Stored edges are assembled in slot order in a
// staging array from the drain's decoded edge words and written as three words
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

  // stores from the drain
  input  logic [2:0] store_level,
  input  logic [2:0] store_edge_words,
  input  logic [2:0][6:0] store_slot,
  input  logic [2:0] store_reverse,
  input  logic stage_write,
  input  logic [1:0] stage_edge,
  input  logic [2:0] stage_index,
  input  logic [4:0][10:0] stage_value,
  output logic stage_accept,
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

  // staging in slot order
  logic [1:0] stage_state;
  logic [32:0][10:0] stage;
  logic [6:0] stage_slot;
  logic [2:0] stage_level;
  logic [1:0] send_word;
  logic [5:0] corner;
  logic last_word;

  assign corner = 6'd1 << store_level;
  assign last_word = (stage_index == store_edge_words - 3'd1);
  assign stage_accept = (stage_state == STAGE_FREE) || (stage_state == STAGE_FILL);
  assign stage_busy = (stage_state != STAGE_FREE);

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

  // rewrite of the edge region, one value a cycle
  logic [383:0] load_image;
  logic copying;
  logic [5:0] copy_m;
  logic [4:0][10:0] gather;
  logic [2:0] copy_word;
  logic write_pending;
  logic [5:0] load_corner;
  logic [5:0] source_index;
  logic [2:0] copy_lane;

  assign load_image = {loaded[2], loaded[1], loaded[0]};
  assign load_corner = 6'd1 << load_level;
  assign source_index = load_reverse ? (load_corner - copy_m) : copy_m;
  assign copy_lane = mod5(copy_m);
  assign load_busy = request_open && !request_store;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      copying <= 1'b0;
      write_pending <= 1'b0;
      load_done <= 1'b0;
      load_matched <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (load_waiting && (&loaded_valid)) begin
        if (load_image[365:363] == load_level) begin
          copying <= 1'b1;
          copy_m <= 6'd0;
          copy_word <= 3'd0;
          gather <= '0;
        end else begin
          load_done <= 1'b1;
          load_matched <= 1'b0;
        end
      end
      if (copying && !write_pending) begin
        gather[copy_lane] <= load_image[11 * source_index +: 11];
        if ((copy_lane == 3'd4) || (copy_m == load_corner)) begin
          write_pending <= 1'b1;
        end else begin
          copy_m <= copy_m + 6'd1;
        end
      end
      if (write_pending && write_grant) begin
        write_pending <= 1'b0;
        gather <= '0;
        copy_word <= copy_word + 3'd1;
        if (copy_m == load_corner) begin
          copying <= 1'b0;
          load_done <= 1'b1;
          load_matched <= 1'b1;
        end else begin
          copy_m <= copy_m + 6'd1;
        end
      end
    end
  end

  assign write_request = write_pending;
  assign write_address = load_base + {5'd0, copy_word};
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      write_data[11 * j +: 11] = gather[j];
    end
  end

endmodule
