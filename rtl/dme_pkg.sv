// Parowan-DME shared types, field layouts and format tables
package dme_pkg;

  // packet types and edge operations
  localparam logic [3:0] TYPE_TRIANGLE = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_LOAD = 2'd2;

  // error codes
  localparam logic [2:0] ERR_TYPE = 3'd1;
  localparam logic [2:0] ERR_LEVEL = 3'd2;
  localparam logic [2:0] ERR_LENGTH = 3'd3;
  localparam logic [2:0] ERR_EDGES = 3'd4;
  localparam logic [2:0] ERR_NOFORMAT = 3'd5;

  // block kinds and edge status in the block header
  localparam logic [3:0] KIND_BLOCK = 4'd1;
  localparam logic [3:0] KIND_ERROR = 4'd2;

  localparam logic [1:0] EDGE_NONE = 2'd0;
  localparam logic [1:0] EDGE_STORED = 2'd1;
  localparam logic [1:0] EDGE_LOCKED = 2'd2;
  localparam logic [1:0] EDGE_UNMATCHED = 2'd3;

  // ingest to dispatch record kinds
  localparam logic [1:0] REC_HEADER = 2'd0;
  localparam logic [1:0] REC_PAYLOAD = 2'd1;
  localparam logic [1:0] REC_SKIP = 2'd2;

  // south header fields
  typedef struct packed {
    logic [1:0] op;
    logic [6:0] slot;
    logic reverse;
  } edge_field_t;

  function automatic logic [3:0] hdr_type(input logic [127:0] beat);
    return beat[3:0];
  endfunction

  function automatic logic [7:0] hdr_beats(input logic [127:0] beat);
    return beat[11:4];
  endfunction

  function automatic logic [23:0] hdr_tag(input logic [127:0] beat);
    return beat[35:12];
  endfunction

  function automatic logic [2:0] hdr_level(input logic [127:0] beat);
    return beat[38:36];
  endfunction

  // edge e occupies bits 39 + 10e upwards: op, slot, reverse
  function automatic edge_field_t hdr_edge(input logic [127:0] beat, input int e);
    edge_field_t field;
    field.op = beat[39 + 10 * e +: 2];
    field.slot = beat[41 + 10 * e +: 7];
    field.reverse = beat[48 + 10 * e];
    return field;
  endfunction

  function automatic logic [23:0] hdr_bound(input logic [127:0] beat);
    return beat[59:36];
  endfunction

  function automatic logic [1:0] hdr_enable(input logic [127:0] beat);
    return beat[61:60];
  endfunction

  // per-edge part of a lane descriptor
  typedef struct packed {
    logic [1:0] op;
    logic [6:0] slot;
    logic reverse;
    logic locked;
    logic [3:0] wait_stores;
    logic [3:0] wait_loads;
  } lane_edge_t;

  // triangle descriptor on the broadcast bus
  typedef struct packed {
    logic [23:0] tag;
    logic [2:0] level;
    logic [23:0] bound;
    logic [1:0] enable;
    lane_edge_t [2:0] edges;
  } lane_desc_t;

  // block header fields that a lane hands to the packer
  typedef struct packed {
    logic [23:0] tag;
    logic [2:0] level;
    logic format;
    logic met_bound;
    logic exact;
    logic [2:0][1:0] edge_status;
    logic [20:0] total_d;
    logic [20:0] total_w;
  } block_hdr_t;

  // error request from the dispatch to the packer
  typedef struct packed {
    logic [23:0] tag;
    logic [2:0] code;
    logic [3:0] packet_type;
    logic [2:0] level;
  } error_req_t;

  // format tables
  function automatic int code_width(input logic format, input int level);
    int d_width [6] = '{11, 11, 8, 4, 2, 1};
    int w_width [6] = '{11, 11, 10, 7, 4, 2};
    return format ? w_width[level] : d_width[level];
  endfunction

  function automatic int data_words(input logic format, input int level);
    int d_words [8] = '{1, 1, 1, 2, 3, 4, 0, 0};
    return format ? 2 * d_words[level] : d_words[level];
  endfunction

  // grid slot layout
  function automatic int edge_words(input int level);
    int words [6] = '{1, 1, 1, 2, 4, 7};
    return words[level];
  endfunction

  function automatic int interior_count(input int level);
    int count [6] = '{0, 0, 3, 18, 84, 360};
    return count[level];
  endfunction

  function automatic int slot_words(input int level);
    int words [6] = '{3, 3, 4, 11, 34, 115};
    return words[level];
  endfunction

  function automatic int payload_beats(input int level);
    return (slot_words(level) + 1) / 2;
  endfunction

  // first word of interior level l (2 to 5) in a level-L slot
  function automatic int interior_base(input int triangle_level, input int level);
    int base;
    base = 3 * edge_words(triangle_level);
    for (int l = 2; l < level; l++) begin
      base += (interior_count(l) + 4) / 5;
    end
    return base;
  endfunction

  // block header word, 256 bits
  function automatic logic [255:0] block_header(input block_hdr_t hdr);
    logic [255:0] word;
    word = '0;
    word[3:0] = KIND_BLOCK;
    word[7:4] = 4'(data_words(hdr.format, int'(hdr.level)));
    word[31:8] = hdr.tag;
    word[34:32] = hdr.level;
    word[35] = hdr.format;
    word[36] = hdr.met_bound;
    word[37] = hdr.exact;
    word[43:38] = hdr.edge_status;
    word[68:48] = hdr.total_d;
    word[89:69] = hdr.total_w;
    return word;
  endfunction

  function automatic logic [255:0] error_header(input error_req_t req);
    logic [255:0] word;
    word = '0;
    word[3:0] = KIND_ERROR;
    word[31:8] = req.tag;
    word[34:32] = req.code;
    word[39:36] = req.packet_type;
    word[42:40] = req.level;
    return word;
  endfunction

endpackage
