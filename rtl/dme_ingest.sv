// South port ingest. Beats are captured at the pins and queued behind the
// capture flops in a two-entry skid buffer, whose head is decoded one beat at
// a time. A good triangle goes on to the dispatch as a header record and its
// payload beats, a failing packet as one skip record, and a configuration
// packet only updates the error bound and the format enables held here.
module dme_ingest
  import dme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pin_rst_n,
  input  logic port_hold,

  input  logic [127:0] s_data,
  input  logic s_valid,
  output logic s_ready,

  output logic in_valid,
  input  logic in_ready,
  output logic [1:0] in_kind,
  output logic in_last,
  output logic [127:0] in_data,
  output logic [23:0] in_bound,
  output logic [1:0] in_enable,
  output logic [2:0] in_code
);

  // south capture
  logic [127:0] capture_data;
  logic capture_valid;
  logic capture_take;
  logic ready_q;

  assign capture_take = ready_q && !rst;

  // The data flops load at every edge and the valid flop qualifies them, so
  // s_data has no gate in front of its flops. pin_rst_n drops a beat at an
  // edge that samples rst_n low.
  always_ff @(posedge clk) begin
    capture_data <= s_data;
    capture_valid <= s_valid && pin_rst_n && capture_take;
  end

  assign s_ready = ready_q;

  // skid buffer
  logic [1:0][127:0] skid_data;
  logic [1:0] skid_count;
  logic [1:0] count_next;
  logic skid_write;
  logic skid_read;
  logic skid_push;
  logic skid_pull;
  logic head_valid;
  logic [127:0] head_data;
  logic head_pop;

  // The capture flops are the head while the skid buffer is empty, so a
  // steady stream passes without stopping in it.
  assign head_valid = capture_valid || (skid_count != 2'd0);
  assign head_data = (skid_count == 2'd0) ? capture_data : skid_data[skid_read];
  assign skid_push = capture_valid && !(head_pop && (skid_count == 2'd0));
  assign skid_pull = head_pop && (skid_count != 2'd0);

  always_comb begin
    count_next = skid_count;
    if (skid_push && !skid_pull) begin
      count_next = skid_count + 2'd1;
    end else if (skid_pull && !skid_push) begin
      count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_write] <= capture_data;
    end
  end

  // s_ready may only stay high while the buffer can still take the beat in
  // the capture flops and one more. We count a beat as captured whenever
  // s_ready was high, so that s_valid reaches no flop but its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= count_next;
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pull) begin
        skid_read <= !skid_read;
      end
      ready_q <= !port_hold && ((count_next == 2'd0) || ((count_next == 2'd1) && !ready_q));
    end
  end

  // header fields
  logic [3:0] packet_type;
  logic [7:0] packet_beats;
  logic [2:0] level;
  edge_field_t [2:0] edges;
  logic [7:0] expected_beats;

  assign packet_type = hdr_type(head_data);
  assign packet_beats = hdr_beats(head_data);
  assign level = hdr_level(head_data);

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      edges[e] = hdr_edge(head_data, e);
    end
  end

  always_comb begin
    expected_beats = 8'd0;
    for (int l = 0; l < 6; l++) begin
      if (level == 3'(l)) begin
        expected_beats = 8'(payload_beats(l));
      end
    end
  end

  // configuration registers
  logic [23:0] bound_q;
  logic [1:0] enable_q;

  // triangle checks
  logic level_bad;
  logic length_bad;
  logic edges_bad;
  logic format_bad;
  logic [2:0] check_code;

  assign level_bad = level > 3'd5;
  assign length_bad = packet_beats != expected_beats;
  assign format_bad = enable_q == 2'b00;

  always_comb begin
    edges_bad = 1'b0;
    for (int e = 0; e < 3; e++) begin
      if (edges[e].op == 2'd3) begin
        edges_bad = 1'b1;
      end
      for (int f = e + 1; f < 3; f++) begin
        if ((edges[e].op != OP_NONE) && (edges[f].op != OP_NONE) && (edges[e].slot == edges[f].slot)) begin
          edges_bad = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (level_bad) begin
      check_code = ERR_LEVEL;
    end else if (length_bad) begin
      check_code = ERR_LENGTH;
    end else if (edges_bad) begin
      check_code = ERR_EDGES;
    end else if (format_bad) begin
      check_code = ERR_NOFORMAT;
    end else begin
      check_code = 3'd0;
    end
  end

  // packet decode
  logic [7:0] remaining;
  logic forwarding;
  logic at_header;
  logic is_triangle;
  logic is_config;
  logic emit;
  logic [1:0] emit_kind;
  logic emit_last;
  logic [2:0] emit_code;
  logic out_free;

  assign at_header = remaining == 8'd0;
  assign is_triangle = packet_type == TYPE_TRIANGLE;
  assign is_config = packet_type == TYPE_CONFIG;

  always_comb begin
    emit = 1'b0;
    emit_kind = REC_PAYLOAD;
    emit_last = 1'b0;
    emit_code = 3'd0;
    if (!at_header) begin
      emit = forwarding;
      emit_last = remaining == 8'd1;
    end else if (is_triangle) begin
      emit = 1'b1;
      emit_code = check_code;
      emit_kind = (check_code == 3'd0) ? REC_HEADER : REC_SKIP;
      emit_last = check_code != 3'd0;
    end else if (!is_config) begin
      emit = 1'b1;
      emit_code = ERR_TYPE;
      emit_kind = REC_SKIP;
      emit_last = 1'b1;
    end
  end

  // Dropped beats (configuration packets and skipped payloads) pass even
  // while a record waits for the dispatch.
  assign out_free = !in_valid || in_ready;
  assign head_pop = head_valid && (!emit || out_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 8'd0;
      forwarding <= 1'b0;
      bound_q <= 24'd0;
      enable_q <= 2'b11;
    end else if (head_pop) begin
      if (at_header) begin
        remaining <= packet_beats;
        forwarding <= is_triangle && (check_code == 3'd0);
        if (is_config) begin
          bound_q <= hdr_bound(head_data);
          enable_q <= hdr_enable(head_data);
        end
      end else begin
        remaining <= remaining - 8'd1;
      end
    end
  end

  // record register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_kind <= REC_HEADER;
      in_last <= 1'b0;
      in_code <= 3'd0;
    end else if (out_free) begin
      in_valid <= head_valid && emit;
      if (head_valid && emit) begin
        in_kind <= emit_kind;
        in_last <= emit_last;
        in_code <= emit_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && head_valid && emit) begin
      in_data <= head_data;
    end
  end

  // A header record holds the decode until the dispatch takes it, because its
  // payload follows it through the record register. No configuration packet
  // can pass it meanwhile, so the registers themselves are its snapshot.
  assign in_bound = bound_q;
  assign in_enable = enable_q;

endmodule
