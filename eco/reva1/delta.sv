// Revision A1's change to revision A's netlist: the block sequence count and
// its merge into header bits 47:44 of the packer's write register. Inputs are
// nets of the routed database, named after the pins that drive them, and the
// count's registers are spare scan flops, which hold the count upright and
// give it inverted on QN.
module reva1_delta (
  input  logic state_qn0,
  input  logic state_qn1,
  input  logic reset_qn,
  input  logic [3:0] count_qn,
  input  logic [3:0] word_d,
  output logic [3:0] count_d,
  output logic [3:0] word_next
);

  logic head;
  logic [3:0] count;

  assign head = state_qn1 && !state_qn0;
  assign count = ~count_qn;

  assign count_d = !reset_qn ? 4'd0 : head ? count + 4'd1 : count;
  assign word_next = head ? count : word_d;

endmodule
