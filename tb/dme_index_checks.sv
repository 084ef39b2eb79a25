// Bounds checks of the lane's array reads whose index can pass the end
`timescale 1ns/1ps
module dme_index_check
  import dme_bench_pkg::*;
#(
  parameter int READ = 1,
  parameter int LOW = 0,
  parameter int HIGH = 0,
  parameter int SECOND_HIGH = 0
) (
  input logic clk,
  input logic rst,
  input logic used,
  input int index,
  input int second_index
);

  logic armed;
  logic legal;

  initial begin
    armed = 1'b0;
    index_checkers++;
  end

  // A random start state means nothing before the first reset.
  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

  assign legal = (index >= LOW) && (index <= HIGH) && (second_index >= 0) && (second_index <= SECOND_HIGH);

  always @(posedge clk) begin
    if (armed && !rst && used) begin
      assert (legal)
        else $error("read %0d, %s: %s", READ, index_read_name(READ),
                    (SECOND_HIGH > 0)
                      ? $sformatf("index %0d, %0d outside %0d to %0d, 0 to %0d", index, second_index, LOW, HIGH, SECOND_HIGH)
                      : $sformatf("index %0d outside %0d to %0d", index, LOW, HIGH));
      if (legal) begin
        index_used[READ]++;
      end
    end
  end

endmodule

// pass
bind dme_lane_pass dme_index_check #(.READ(1), .HIGH(4)) u_index_read_1 (
  .clk(clk), .rst(rst), .used(issue), .index(c_lane), .second_index(0));
bind dme_lane_pass dme_index_check #(.READ(2), .HIGH(2)) u_index_read_2 (
  .clk(clk), .rst(rst), .used(select_valid && (select_group != 2'd3)), .index(select_group), .second_index(0));
bind dme_lane_pass dme_index_check #(.READ(8), .HIGH(2), .SECOND_HIGH(15)) u_index_read_8 (
  .clk(clk), .rst(rst), .used(issue && (c_level != 3'd1) && !corner_first), .index(read_slot_first),
  .second_index(read_position_first));

// fill
bind dme_lane_fill dme_index_check #(.READ(3), .LOW(2), .HIGH(4)) u_index_read_3 (
  .clk(clk), .rst(rst), .used(running && w_interior), .index(w_point_level), .second_index(0));
bind dme_lane_fill dme_index_check #(.READ(4), .LOW(2), .HIGH(4)) u_index_read_4 (
  .clk(clk), .rst(rst), .used(running && w_interior), .index(w_point_level), .second_index(0));
bind dme_lane_fill dme_index_check #(.READ(5), .HIGH(4)) u_index_read_5 (
  .clk(clk), .rst(rst), .used(c1_valid && c1_commit), .index(c1_lane), .second_index(0));
bind dme_lane_fill dme_index_check #(.READ(6), .HIGH(4)) u_index_read_6 (
  .clk(clk), .rst(rst), .used(c1_valid && !c1_source), .index(c1_lane), .second_index(0));
bind dme_lane_fill dme_index_check #(.READ(7), .LOW(1), .HIGH(5)) u_index_read_7 (
  .clk(clk), .rst(rst), .used(c1_valid && c1_commit), .index(c1_level), .second_index(0));

// drain
bind dme_lane_drain dme_index_check #(.READ(9), .LOW(1), .HIGH(5)) u_index_read_9 (
  .clk(clk), .rst(rst), .used(advance && d3_valid && (d3_kind == 2'd3) && (level != 3'd0)), .index(level),
  .second_index(0));
bind dme_lane_drain dme_index_check #(.READ(10), .HIGH(2)) u_index_read_10 (
  .clk(clk), .rst(rst), .used(d4_valid && (d4_kind == 2'd3) && (d4_edge != 2'd3)), .index(d4_edge),
  .second_index(0));

// edge stores
bind dme_lane_edges dme_index_check #(.READ(11), .HIGH(2)) u_index_read_11 (
  .clk(gated_clk), .rst(rst), .used(stage_state == 2'd3), .index(send_word), .second_index(0));
bind dme_lane_edges dme_index_check #(.READ(12), .HIGH(2)) u_index_read_12 (
  .clk(gated_clk), .rst(rst), .used(stage_write), .index(stage_edge), .second_index(0));
bind dme_lane_edges dme_index_check #(.READ(13), .HIGH(2)) u_index_read_13 (
  .clk(gated_clk), .rst(rst), .used(stage_write && (stage_state == 2'd0)), .index(stage_edge), .second_index(0));

// payload and edge loads
bind dme_lane dme_index_check #(.READ(14), .HIGH(5)) u_index_read_14 (
  .clk(clk), .rst(rst), .used((take_beat && bus_last) || beat_pop), .index(ctx_desc[payload_ctx].level),
  .second_index(0));
bind dme_lane dme_index_check #(.READ(15), .HIGH(2)) u_index_read_15 (
  .clk(gated_clk), .rst(rst), .used(load_active), .index(load_edge), .second_index(0));
