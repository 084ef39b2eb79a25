// Encode lane helpers: grid layout arithmetic and level tables
package dme_lane_pkg;

  // word and lane of a value index 0 to 34 within a region
  function automatic logic [2:0] div5(input logic [5:0] m);
    return 3'(m / 6'd5);
  endfunction

  function automatic logic [2:0] mod5(input logic [5:0] m);
    return 3'(m % 6'd5);
  endfunction

  function automatic logic [3:0] width_of(input logic format, input logic [2:0] level);
    logic [3:0] width;
    case (level)
      3'd0, 3'd1: width = 4'd11;
      3'd2: width = format ? 4'd10 : 4'd8;
      3'd3: width = format ? 4'd7 : 4'd4;
      3'd4: width = format ? 4'd4 : 4'd2;
      default: width = format ? 4'd2 : 4'd1;
    endcase
    return width;
  endfunction

  function automatic logic [2:0] edge_words_of(input logic [2:0] level);
    logic [2:0] words;
    case (level)
      3'd3: words = 3'd2;
      3'd4: words = 3'd4;
      3'd5: words = 3'd7;
      default: words = 3'd1;
    endcase
    return words;
  endfunction

  // interior values and words of level 2 to 5
  function automatic logic [8:0] interior_values(input logic [2:0] level);
    logic [8:0] count;
    case (level)
      3'd2: count = 9'd3;
      3'd3: count = 9'd18;
      3'd4: count = 9'd84;
      3'd5: count = 9'd360;
      default: count = 9'd0;
    endcase
    return count;
  endfunction

  function automatic logic [6:0] interior_words(input logic [2:0] level);
    logic [6:0] count;
    case (level)
      3'd2: count = 7'd1;
      3'd3: count = 7'd4;
      3'd4: count = 7'd17;
      3'd5: count = 7'd72;
      default: count = 7'd0;
    endcase
    return count;
  endfunction

  // first word of interior level (2 to 5) in a slot with the given edge words
  function automatic logic [6:0] interior_start(input logic [2:0] edge_words, input logic [2:0] level);
    logic [6:0] base;
    base = 7'(3 * edge_words);
    case (level)
      3'd3: base = base + 7'd1;
      3'd4: base = base + 7'd5;
      3'd5: base = base + 7'd22;
      default: base = base;
    endcase
    return base;
  endfunction

  // packed code bits of levels 1 to level - 1
  function automatic logic [9:0] code_area_bits(input logic format, input logic [2:0] level);
    logic [9:0] bits;
    case (level)
      3'd2: bits = 10'd33;
      3'd3: bits = format ? 10'd123 : 10'd105;
      3'd4: bits = format ? 10'd333 : 10'd225;
      3'd5: bits = format ? 10'd765 : 10'd441;
      default: bits = 10'd0;
    endcase
    return bits;
  endfunction

  localparam logic [6:0] CODE_BASE = 7'd115;

endpackage
