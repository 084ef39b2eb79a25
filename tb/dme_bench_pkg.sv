// Parowan-DME testbench state shared with the bound checkers
package dme_bench_pkg;

  // mode and reset, driven by the testbench
  bit func_mode = 1'b0;
  bit reset_applied = 1'b0;

  // array reads at the index bounds, numbered as in the specification
  localparam int INDEX_READS = 15;

  int index_checkers = 0;
  int unsigned index_used [1:INDEX_READS] = '{default: 0};

  function automatic string index_read_name(input int read);
    case (read)
      1: return "dme_lane_pass.sv:410 fifo_head by c_lane";
      2: return "dme_lane_pass.sv:725 zero_error by select_group";
      3: return "dme_lane_fill.sv:155 pointer_word by w_point_level";
      4: return "dme_lane_fill.sv:156 pointer_lane by w_point_level";
      5: return "dme_lane_fill.sv:420 c1_grid by c1_lane";
      6: return "dme_lane_fill.sv:427 c1_store by c1_lane";
      7: return "dme_lane_fill.sv:431 winners by c1_level";
      8: return "dme_lane_fill.sv:516 line by read_slot_first";
      9: return "dme_lane_drain.sv:253 shifts by level";
      10: return "dme_lane_drain.sv:426 stored by d4_edge";
      11: return "dme_lane_edges.sv:250 stage_image by send_word";
      12: return "dme_lane_edges.sv:164 store_reverse by stage_edge";
      13: return "dme_lane_edges.sv:196 store_slot by stage_edge";
      14: return "dme_pkg.sv:137 slot_words by level";
      15: return "dme_lane.sv:749 ctx_desc edges by load_edge";
      default: return "unknown";
    endcase
  endfunction

  // clock gates held shut while idle, the first few by name
  localparam int NAMED_GATES = 8;

  int gate_checkers = 0;
  string gate_name [NAMED_GATES];
  longint unsigned gate_idle_edges [NAMED_GATES] = '{default: 0};
  longint unsigned gate_idle_total = 0;

  // level-5 lane counts, per lane and kept format (0 D, 1 W)
  localparam int MAX_LANES = 8;

  int lane_checkers = 0;
  int unsigned lane_triangles [MAX_LANES] = '{default: 0};
  int unsigned lane_most [MAX_LANES][2] = '{default: '{default: 0}};

endpackage
