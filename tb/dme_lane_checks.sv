// Clock gates shut while idle, and each lane's cycle count of a level-5 triangle
`timescale 1ns/1ps

// Bound to the clock gate cell, so it also runs on a netlist. The enable is
// read at the rising edge, before any register moves, which is the value that
// the latch holds, and a rising edge of the gated clock in that high phase is
// judged at the falling edge that ends it.
module dme_gate_check
  import dme_bench_pkg::*;
(
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  logic enable_at_edge;
  logic gated_edge;
  int id;

  initial begin
    enable_at_edge = 1'b1;
    gated_edge = 1'b0;
    id = gate_checkers;
    gate_checkers++;
    if (id < NAMED_GATES) begin
      gate_name[id] = $sformatf("%m");
    end
  end

  always @(posedge CLK) begin
    enable_at_edge = ENA;
  end

  always @(posedge GCLK) begin
    gated_edge = 1'b1;
  end

  always @(negedge CLK) begin
    if (reset_applied && func_mode && !enable_at_edge) begin
      gate_idle_total++;
      if (id < NAMED_GATES) begin
        gate_idle_edges[id]++;
      end
      if (gated_edge) begin
        $error("the gated clock ran while its enable was low in mode func");
      end
    end
    gated_edge = 1'b0;
  end

endmodule

bind ICGx2_ASAP7_75t_L dme_gate_check u_gate_check (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

// A triangle's count runs from the cycle in which it starts to the cycle in
// which its drain ends, less the cycles in which the lane waits for another
// unit: the previous drain, the edge-slot order, the packer's grant after its
// first request cycle, and the packer taking a chunk.
module dme_lane_cycles
  import dme_bench_pkg::*;
#(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic rst,
  input logic triangle_start,
  input logic [2:0] level,
  input logic decide_now,
  input logic codes_written,
  input logic drain_running,
  input logic requesting,
  input logic pk_req,
  input logic pk_gnt,
  input logic drain_start,
  input logic drain_done,
  input logic drain_format,
  input logic pk_valid,
  input logic pk_ready
);

  localparam int LEVEL5_CYCLES_D = 1264;
  localparam int LEVEL5_CYCLES_W = 1269;

  logic armed;
  longint unsigned cycle;
  bit active;
  longint unsigned active_start;
  int active_wait;
  logic [2:0] active_level;
  bit request_seen;
  bit draining;
  longint unsigned drain_from;
  int drain_wait;
  logic [2:0] drain_level;

  initial begin
    armed = 1'b0;
    lane_checkers++;
  end

  always @(posedge clk) begin
    int count;
    int limit;
    cycle++;
    if (rst) begin
      armed <= 1'b1;
      active = 1'b0;
      draining = 1'b0;
    end else if (armed) begin

      // drain of the older triangle
      if (draining && drain_running && pk_valid && !pk_ready) begin
        drain_wait++;
      end
      if (draining && drain_done) begin
        draining = 1'b0;
        count = int'(cycle - drain_from) - drain_wait;
        if (drain_level == 3'd5) begin
          limit = drain_format ? LEVEL5_CYCLES_W : LEVEL5_CYCLES_D;
          lane_triangles[INDEX]++;
          if (count > lane_most[INDEX][drain_format]) begin
            lane_most[INDEX][drain_format] = count;
          end
          if (count > limit) begin
            $error("lane %0d: a level-5 triangle kept in %s took %0d cycles, more than %0d",
                   INDEX, drain_format ? "W" : "D", count, limit);
          end
        end
      end

      // passes, decision and request of the newer one
      if (active) begin
        if (decide_now && codes_written && drain_running) begin
          active_wait++;
        end
        if (requesting && !(pk_req && pk_gnt)) begin
          if (!pk_req || request_seen) begin
            active_wait++;
          end
          request_seen = pk_req;
        end
        if (drain_start) begin
          active = 1'b0;
          draining = 1'b1;
          drain_from = active_start;
          drain_wait = active_wait;
          drain_level = active_level;
        end
      end
      if (triangle_start) begin
        active = 1'b1;
        active_start = cycle;
        active_wait = 0;
        active_level = level;
        request_seen = 1'b0;
      end
    end
  end

endmodule

bind dme_lane dme_lane_cycles #(.INDEX(INDEX)) u_lane_cycles (
  .clk(gated_clk), .rst(rst), .triangle_start(triangle_start), .level(level), .decide_now(decide_now),
  .codes_written(codes_written), .drain_running(drain_running), .requesting(step == 3'd3), .pk_req(pk_req),
  .pk_gnt(pk_gnt), .drain_start(drain_start), .drain_done(drain_done), .drain_format(drain_format),
  .pk_valid(pk_valid), .pk_ready(pk_ready));
