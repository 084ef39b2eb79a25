// Parowan-DME top-level testbench
`timescale 1ns/1ps
module parowan_dme_tb;
  import dme_bench_pkg::*;

  // stimulus operations, bits 131:128 of a stimulus entry
  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_DRAIN = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_NORTH = 4'd4;
  localparam logic [3:0] OP_SOUTH = 4'd5;
  localparam logic [3:0] OP_LANES = 4'd6;
  localparam logic [3:0] OP_MEASURE = 4'd7;
  localparam logic [3:0] OP_LIMIT = 4'd8;
  localparam logic [3:0] OP_TIMED = 4'd9;

  // north port modes
  localparam int NORTH_READY = 0;
  localparam int NORTH_RANDOM = 1;
  localparam int NORTH_HOLD = 2;

  // block header fields
  localparam logic [3:0] KIND_BLOCK = 4'd1;

  // table sizes
  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_TIMES = 512;
  localparam int MAX_ERRORS = 8;
  localparam int PROGRESS_LIMIT = 8000;
  localparam int QUIET_CYCLES = 400;
  localparam int MAX_TIMED = 16;

  // A level-5 triangle that starts an idle lane, with the packer free and
  // n_ready high, sends its first north beat at most this many cycles after
  // its last south beat is taken.
  localparam int LEVEL5_FIRST_BEAT = 1174;

  // ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [127:0] s_data;
  logic s_valid;
  logic s_ready;
  logic [127:0] n_data;
  logic n_valid;
  logic n_ready;

  parowan_dme dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_data(s_data),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .n_data(n_data),
    .n_valid(n_valid),
    .n_ready(n_ready)
  );

  // case data
  string test_name;
  logic [131:0] stim [STIM_DEPTH];
  logic [255:0] expect_words [EXPECT_DEPTH];
  int stim_count;
  int exp_blocks;
  int exp_start [MAX_BLOCKS];
  int exp_length [MAX_BLOCKS];
  int exp_segment [MAX_BLOCKS];
  logic [23:0] exp_tag [MAX_BLOCKS];
  bit exp_seen [MAX_BLOCKS];
  int segment_blocks [MAX_SEGMENTS];
  int segment_seen [MAX_SEGMENTS];
  bit loaded;

  // run state shared by the processes
  real period_ns;
  real half_period;
  int unsigned seed;
  int unsigned cycle;
  int unsigned cycle_limit;
  int segment;
  int errors;
  int lost_blocks;
  int checked_blocks;
  int south_beats;
  int north_beats;
  int north_refused;
  int south_refused;
  int lanes;
  bit driver_idle;
  int north_mode;
  int north_percent;
  int unsigned north_delay;
  int unsigned north_stall;
  int south_gap_percent;
  bit measuring;
  int measured;
  int unsigned level5_cycles [MAX_TIMES];
  logic [31:0] south_random;
  int timed_count;
  logic [23:0] timed_tag [MAX_TIMED];
  int unsigned timed_south [MAX_TIMED];
  bit timed_seen [MAX_TIMED];

  // north monitor state
  logic [31:0] north_random;
  logic n_ready_next;
  int unsigned north_seed;
  bit reset_seen;
  bit in_reset;
  int since_low;
  int north_low_left;
  int unsigned stall_run;
  int unsigned last_progress;
  bit hold_pending;
  logic [127:0] hold_data;
  logic [127:0] low_beat;
  bit half;
  int word_count;
  int words_needed;
  int unsigned first_beat_cycle;
  logic [255:0] got [16];

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  task automatic report_error(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end
  endtask

  task automatic stop_failed(input string message);
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  // clock from the period plusarg
  initial begin
    clk = 1'b0;
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    $display("clock period %0.3f ns", period_ns);
    forever #(half_period) clk = !clk;
  end

  // case files and expected blocks
  task automatic load_case();
    int index;
    int block;
    loaded = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    stim[0] = '0;
    expect_words[0] = '0;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      segment_blocks[s] = 0;
      segment_seen[s] = 0;
    end
    if (test_name != "") begin
      $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
      $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_words);
    end
    stim_count = int'(stim[0][31:0]);
    exp_blocks = int'(expect_words[0][31:0]);

    // block table
    index = 1;
    for (block = 0; block < exp_blocks && block < MAX_BLOCKS; block++) begin
      exp_length[block] = int'(expect_words[index][7:0]);
      exp_segment[block] = int'(expect_words[index][15:8]);
      exp_start[block] = index + 1;
      exp_tag[block] = expect_words[index + 1][31:8];
      exp_seen[block] = 1'b0;
      if (exp_segment[block] < MAX_SEGMENTS) begin
        segment_blocks[exp_segment[block]]++;
      end
      index += 1 + exp_length[block];
    end
    loaded = test_name != "" && stim_count > 0 && stim_count < STIM_DEPTH
             && exp_blocks < MAX_BLOCKS && index <= EXPECT_DEPTH;
    $display("case %s: %0d stimulus entries, %0d expected blocks, seed %0d",
             test_name, stim_count, exp_blocks, seed);
  endtask

  // south driver

  // Inputs change on the falling edge and the block samples them on the
  // rising one, which keeps the bench free of races in every simulator.
  task automatic send_beat(input logic [127:0] beat, input bit gap_allowed);
    int gap;
    bit taken;
    if (gap_allowed && south_gap_percent > 0) begin
      south_random = next_random(south_random);
      if (int'(south_random % 100) < south_gap_percent) begin
        gap = 1 + int'((south_random >> 8) % 6);
        repeat (gap) @(negedge clk);
      end
    end
    s_valid = 1'b1;
    s_data = beat;
    forever begin
      taken = rst_n && s_ready === 1'b1;
      @(negedge clk);
      if (taken) begin
        break;
      end
    end
    south_beats++;
    south_random = next_random(south_random);
    s_valid = 1'b0;
    s_data = {4{south_random}};
  endtask

  // Counts of the bound checkers. A netlist has no lane modules to bind, so
  // only the clock gate check runs there. In the workload cases every lane's
  // gate must have been idle, every counted read used and every lane given a
  // level-5 triangle.
  task automatic report_checkers();
    bit workload_case;
    workload_case = test_name.len() >= 8 && test_name.substr(0, 7) == "workload";
    $display("clock gates checked: %0d, rising edges held back while idle: %0d", gate_checkers, gate_idle_total);
    for (int gate = 0; gate < gate_checkers && gate < NAMED_GATES; gate++) begin
      $display("clock gate %s: %0d edges held back", gate_name[gate], gate_idle_edges[gate]);
    end
    if (index_checkers == 0) begin
      $display("index reads and lane counts: no lane modules bound");
      return;
    end
    for (int gate = 0; gate < gate_checkers && gate < NAMED_GATES; gate++) begin
      if (workload_case && gate_idle_edges[gate] == 0) begin
        report_error($sformatf("clock gate %s was never idle", gate_name[gate]));
      end
    end
    for (int read = 1; read <= INDEX_READS; read++) begin
      $display("index read %0d, %s: used in %0d cycles", read, index_read_name(read), index_used[read]);
      if (workload_case && index_used[read] == 0) begin
        report_error($sformatf("index read %0d was never used", read));
      end
    end
    for (int lane = 0; lane < lane_checkers && lane < MAX_LANES; lane++) begin
      $display("lane %0d: %0d level-5 triangles, most cycles %0d with D kept, %0d with W kept",
               lane, lane_triangles[lane], lane_most[lane][0], lane_most[lane][1]);
      if (workload_case && lane_triangles[lane] == 0) begin
        report_error($sformatf("lane %0d encoded no level-5 triangle", lane));
      end
    end
  endtask

  task automatic finish_run();
    while (segment_seen[segment] < segment_blocks[segment]) begin
      @(negedge clk);
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (north_mode == NORTH_HOLD) begin
      report_error("the north port was held, but the south port never stopped accepting");
    end
    if (half || word_count != 0) begin
      report_error($sformatf("a block was cut short: %0d words and %0d beats of header %064h",
                             word_count, half, got[0]));
    end
    for (int s = segment + 1; s < MAX_SEGMENTS; s++) begin
      if (segment_blocks[s] != 0) begin
        report_error($sformatf("the stimulus ended before segment %0d", s));
      end
    end
    for (int t = 0; t < timed_count; t++) begin
      if (!timed_seen[t]) begin
        report_error($sformatf("timed triangle %06h gave no block", timed_tag[t]));
      end
    end
    $display("checked %0d blocks, %0d lost at resets, %0d south beats, %0d north beats, %0d cycles",
             checked_blocks, lost_blocks, south_beats, north_beats, cycle);
    $display("cycles with a beat refused: %0d south, %0d north", south_refused, north_refused);
    report_checkers();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    logic [131:0] entry;
    logic [3:0] op;
    bit after_reset;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_valid = 1'b0;
    s_data = '0;
    errors = 0;
    segment = -1;
    lost_blocks = 0;
    checked_blocks = 0;
    south_beats = 0;
    north_beats = 0;
    north_refused = 0;
    south_refused = 0;
    lanes = 6;
    driver_idle = 1'b0;
    north_mode = NORTH_READY;
    north_percent = 0;
    north_delay = 0;
    north_stall = 0;
    south_gap_percent = 0;
    measuring = 1'b0;
    measured = 0;
    timed_count = 0;
    cycle_limit = 100000;
    after_reset = 1'b0;
    load_case();
    south_random = 32'h9e37_79b9 ^ seed;
    if (!loaded) begin
      stop_failed("no case: give +test=NAME with tests/cases/NAME.stim.hex and NAME.expect.hex");
    end
    if (stim[1][131:128] != OP_RESET) begin
      stop_failed("the stimulus does not begin with a reset");
    end

    for (int index = 1; index <= stim_count; index++) begin
      entry = stim[index];
      op = entry[131:128];
      case (op)
        OP_BEAT: begin
          send_beat(entry[127:0], !after_reset);
          after_reset = 1'b0;
        end
        OP_IDLE: begin
          driver_idle = 1'b1;
          repeat (int'(entry[31:0])) @(negedge clk);
          driver_idle = 1'b0;
        end
        OP_DRAIN: begin
          if (north_mode == NORTH_HOLD) begin
            report_error("the north port is still held at a drain, so the south port never stopped accepting");
            north_mode = NORTH_READY;
          end
          while (segment_seen[segment] < int'(entry[63:32])) begin
            @(negedge clk);
          end
        end

        // Rising edges are counted, not falling ones, because the first falling
        // edge may come at time 0 from an unknown clock. A held access shows the
        // next beat through the reset, so it is taken in the first cycle in
        // which the block can take it.
        OP_RESET: begin
          if (entry[32] && index < stim_count && stim[index + 1][131:128] == OP_BEAT) begin
            s_valid = 1'b1;
            s_data = stim[index + 1][127:0];
          end else begin
            s_valid = 1'b0;
          end
          rst_n = 1'b0;
          repeat (int'(entry[31:0])) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          after_reset = 1'b1;
        end
        OP_NORTH: begin
          north_mode = int'(entry[3:0]);
          north_percent = int'(entry[15:8]);
          north_delay = entry[47:16];
          north_stall = entry[79:48];
        end
        OP_SOUTH: begin
          south_gap_percent = int'(entry[7:0]);
        end
        OP_LANES: begin
          lanes = int'(entry[7:0]);
        end
        OP_MEASURE: begin
          if (entry[0]) begin
            measuring = 1'b1;
            measured = 0;
          end else begin
            while (segment_seen[segment] < int'(entry[63:32])) begin
              @(negedge clk);
            end
            measuring = 1'b0;
            report_figure(int'(entry[11:8]));
          end
        end
        OP_LIMIT: begin
          cycle_limit = entry[31:0];
        end

        // The last beat was taken at the rising edge just counted.
        OP_TIMED: begin
          if (timed_count >= MAX_TIMED) begin
            stop_failed("too many timed triangles for the table");
          end
          timed_tag[timed_count] = entry[23:0];
          timed_south[timed_count] = cycle;
          timed_seen[timed_count] = 1'b0;
          timed_count++;
        end
        default: begin
          stop_failed($sformatf("unknown stimulus operation %0d at entry %0d", op, index));
        end
      endcase
    end
    finish_run();
  end

  // Mean spacing of level-5 blocks in steady state, leaving out the first
  // LANES blocks, which come from lanes that started together. The lanes
  // settle into a pattern that repeats every LANES blocks, with the blocks
  // bunched within it, so the mean is taken over the newest whole rounds of
  // LANES intervals. A partial round would bias it by where the window ends.
  task automatic report_figure(input int code);
    string name;
    int rounds;
    int intervals;
    int first;
    real mean;
    name = code == 1 ? "triangle_cycles_shared" : "triangle_cycles";
    rounds = lanes > 0 ? (measured - 1 - lanes) / lanes : 0;
    if (rounds < 2) begin
      report_error($sformatf("only %0d level-5 blocks for %s, fewer than two whole rounds of %0d after the first %0d",
                             measured, name, lanes, lanes));
    end else begin
      intervals = rounds * lanes;
      first = measured - 1 - intervals;
      mean = real'(level5_cycles[measured - 1] - level5_cycles[first]) / real'(intervals);
      $display("level-5 blocks %0d, steady-state spacing from block %0d to block %0d, %0d rounds of %0d",
               measured, first, measured - 1, rounds, lanes);
      $display("FIGURE %s %0.1f", name, mean);
    end
  endtask

  // north monitor and checks

  task automatic check_block();
    logic [23:0] tag;
    int found;
    int other;
    tag = got[0][31:8];
    found = -1;
    other = -1;
    for (int b = 0; b < exp_blocks; b++) begin
      if (exp_tag[b] == tag) begin
        if (exp_segment[b] == segment) begin
          found = b;
        end else begin
          other = b;
        end
      end
    end
    if (found < 0) begin
      if (other >= 0) begin
        report_error($sformatf("block tag %06h belongs to segment %0d, lost at a reset, but came out in segment %0d",
                               tag, exp_segment[other], segment));
      end else begin
        report_error($sformatf("unexpected block tag %06h, header %064h", tag, got[0]));
      end
      return;
    end
    if (exp_seen[found]) begin
      report_error($sformatf("duplicate block tag %06h", tag));
      return;
    end
    exp_seen[found] = 1'b1;
    segment_seen[segment]++;
    checked_blocks++;
    if (exp_length[found] != word_count) begin
      report_error($sformatf("block tag %06h has %0d words, expected %0d; header %064h, expected %064h",
                             tag, word_count, exp_length[found], got[0], expect_words[exp_start[found]]));
      return;
    end
    for (int w = 0; w < word_count; w++) begin
      if (got[w] !== expect_words[exp_start[found] + w]) begin
        report_error($sformatf("block tag %06h word %0d:\n  expected %064h\n  received %064h",
                               tag, w, expect_words[exp_start[found] + w], got[w]));
      end
    end
    if (measuring && got[0][3:0] == KIND_BLOCK && got[0][34:32] == 3'd5 && measured < MAX_TIMES) begin
      level5_cycles[measured] = cycle;
      measured++;
    end

    // latency of a triangle alone in its lane
    for (int t = 0; t < timed_count; t++) begin
      if (timed_tag[t] == tag && !timed_seen[t]) begin
        timed_seen[t] = 1'b1;
        $display("triangle %06h alone in its lane: first north beat %0d cycles after its last south beat",
                 tag, first_beat_cycle - timed_south[t]);
        if (first_beat_cycle - timed_south[t] > LEVEL5_FIRST_BEAT) begin
          report_error($sformatf("triangle %06h alone in its lane took %0d cycles to its first north beat, more than %0d",
                                 tag, first_beat_cycle - timed_south[t], LEVEL5_FIRST_BEAT));
        end
      end
    end
  endtask

  initial begin
    n_ready = 1'b1;
    n_ready_next = 1'b1;
    cycle = 0;
    reset_seen = 1'b0;
    in_reset = 1'b0;
    since_low = 0;
    north_low_left = 0;
    stall_run = 0;
    last_progress = 0;
    hold_pending = 1'b0;
    hold_data = '0;
    low_beat = '0;
    half = 1'b0;
    word_count = 0;
    words_needed = 0;
    first_beat_cycle = 0;
    north_seed = 1;
    void'($value$plusargs("seed=%d", north_seed));
    north_random = 32'h85eb_ca6b ^ (north_seed * 32'd2654435761);
  end

  always @(negedge clk) begin
    n_ready = n_ready_next;
  end

  always @(posedge clk) begin
    bit taken;
    bit south_taken;
    cycle++;
    func_mode = test_mode === 1'b0 && scan_en === 1'b0;

    // reset window and unknown outputs
    if (reset_seen && since_low < 4 && (s_ready !== 1'b0 || n_valid !== 1'b0)) begin
      report_error($sformatf("s_ready %b, n_valid %b %0d edges after rst_n was last sampled low", s_ready, n_valid, since_low));
    end
    if (reset_seen && since_low >= 4 && ($isunknown(s_ready) || $isunknown(n_valid))) begin
      report_error($sformatf("unknown control output after reset: s_ready %b, n_valid %b", s_ready, n_valid));
    end
    if (reset_seen && n_valid === 1'b1 && $isunknown(n_data)) begin
      report_error($sformatf("n_data unknown while n_valid: %032h", n_data));
    end

    // north data held while not taken
    if (hold_pending && (n_valid !== 1'b1 || n_data !== hold_data)) begin
      report_error($sformatf("n_valid %b, n_data %032h changed from %032h while n_ready was low", n_valid, n_data, hold_data));
    end
    hold_pending = rst_n && reset_seen && n_valid === 1'b1 && !n_ready;
    hold_data = n_data;

    // reset edges
    if (!rst_n) begin
      if (!in_reset) begin
        if (segment >= 0 && segment < MAX_SEGMENTS) begin
          lost_blocks += segment_blocks[segment] - segment_seen[segment];
        end
        segment++;
        if (segment >= MAX_SEGMENTS) begin
          stop_failed("too many resets for the segment table");
        end
        half = 1'b0;
        word_count = 0;
      end
      in_reset = 1'b1;
      reset_seen = 1'b1;
      reset_applied = 1'b1;
      since_low = 0;
    end else begin
      in_reset = 1'b0;
      if (since_low < 1000) begin
        since_low++;
      end
    end

    // north transfers and block assembly
    taken = rst_n && reset_seen && n_valid === 1'b1 && n_ready;
    south_taken = rst_n && s_valid && s_ready === 1'b1;
    if (taken) begin
      north_beats++;
      if (!half) begin
        if (word_count == 0) begin
          first_beat_cycle = cycle;
        end
        low_beat = n_data;
        half = 1'b1;
      end else begin
        half = 1'b0;
        got[word_count] = {n_data, low_beat};
        word_count++;
        if (word_count == 1) begin
          words_needed = 1 + int'(got[0][7:4]);
        end
        if (word_count == words_needed) begin
          check_block();
          word_count = 0;
        end
      end
    end

    // watchdogs
    if (taken || south_taken || driver_idle || !rst_n) begin
      last_progress = cycle;
    end else if (cycle - last_progress > PROGRESS_LIMIT) begin
      stop_failed($sformatf("no transfer on either port for %0d cycles (segment %0d, %0d of %0d blocks, s_valid %b, s_ready %b, n_valid %b, %0d south beats)",
                            PROGRESS_LIMIT, segment, segment >= 0 ? segment_seen[segment] : 0,
                            segment >= 0 ? segment_blocks[segment] : 0, s_valid, s_ready, n_valid, south_beats));
    end
    if (cycle > cycle_limit) begin
      stop_failed($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    end

    // A hold lets north_delay beats through, then holds n_ready low until the
    // south port has refused a beat for north_stall cycles in a row, which only
    // a full output buffer explains.
    if (rst_n && reset_seen && n_valid === 1'b1 && !n_ready) begin
      north_refused++;
    end
    if (rst_n && s_valid && s_ready === 1'b0) begin
      stall_run++;
      south_refused++;
    end else begin
      stall_run = 0;
    end
    case (north_mode)
      NORTH_RANDOM: begin
        north_random = next_random(north_random);
        if (north_low_left > 0) begin
          north_low_left--;
          n_ready_next = 1'b0;
        end else if (int'(north_random % 100) < north_percent) begin
          north_low_left = int'((north_random >> 8) % 24);
          n_ready_next = 1'b0;
        end else begin
          n_ready_next = 1'b1;
        end
      end
      NORTH_HOLD: begin
        if (north_delay > 0) begin
          if (taken) begin
            north_delay--;
          end
          n_ready_next = north_delay > 0;
        end else if (stall_run >= north_stall) begin
          $display("north released at cycle %0d after the south port was refused for %0d cycles, %0d blocks out",
                   cycle, stall_run, checked_blocks);
          north_mode = NORTH_READY;
          n_ready_next = 1'b1;
        end else begin
          n_ready_next = 1'b0;
        end
      end
      default: begin
        n_ready_next = 1'b1;
      end
    endcase
  end

endmodule
