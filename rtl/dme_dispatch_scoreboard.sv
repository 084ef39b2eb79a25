// Edge-slot scoreboard of the dispatch: a full bit and two counts per slot.
// The dispatch reads and writes one slot a cycle through its own port, and each
// edge-table event decrements its slot's count through a read-modify-write of
// its own. When the dispatch writes the slot of an event in the same cycle,
// its value wins, because it was computed with that event already subtracted.
module dme_dispatch_scoreboard (
  input  logic clk,
  input  logic rst,

  input  logic evt_wr_valid,
  input  logic [6:0] evt_wr_slot,
  input  logic evt_ld_valid,
  input  logic [6:0] evt_ld_slot,

  input  logic [6:0] port_slot,
  output logic port_full,
  output logic [3:0] port_unwritten,
  output logic [3:0] port_pending,
  input  logic write_full,
  input  logic full_value,
  input  logic write_unwritten,
  input  logic [3:0] unwritten_value,
  input  logic write_pending,
  input  logic [3:0] pending_value
);

  localparam int SLOTS = 128;

  logic [SLOTS-1:0] full;
  logic [SLOTS-1:0][3:0] unwritten;
  logic [SLOTS-1:0][3:0] pending;

  // event read-modify-write
  logic [3:0] written_value;
  logic [3:0] done_value;

  assign written_value = unwritten[evt_wr_slot] - 4'd1;
  assign done_value = pending[evt_ld_slot] - 4'd1;

  // dispatch port
  assign port_full = full[port_slot];
  assign port_unwritten = unwritten[port_slot];
  assign port_pending = pending[port_slot];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        full[s] <= 1'b0;
        unwritten[s] <= 4'd0;
        pending[s] <= 4'd0;
      end else begin
        if (write_full && (port_slot == 7'(s))) begin
          full[s] <= full_value;
        end

        if (write_unwritten && (port_slot == 7'(s))) begin
          unwritten[s] <= unwritten_value;
        end else if (evt_wr_valid && (evt_wr_slot == 7'(s))) begin
          unwritten[s] <= written_value;
        end

        if (write_pending && (port_slot == 7'(s))) begin
          pending[s] <= pending_value;
        end else if (evt_ld_valid && (evt_ld_slot == 7'(s))) begin
          pending[s] <= done_value;
        end
      end
    end
  end

endmodule
