# Ports of revision A1's change and the pins of revision A that they join
# An input joins the net on its pin, or a net of that net's buffer tree with
# the same polarity. An output takes the pin over. Count bits are spare flops,
# each holding a register of the patched netlist.
state_qn0     u_packer.state_q[0]$_DFFE_PP_/QN
state_qn1     u_packer.state_q[1]$_DFFE_PP_/QN
reset_qn      reset_unit_q[3]$_DFF_P_/QN
word_d[0]     u_packer.wr_word_q[44]$_DFFE_PP_/D
word_d[1]     u_packer.wr_word_q[45]$_DFFE_PP_/D
word_d[2]     u_packer.wr_word_q[46]$_DFFE_PP_/D
word_d[3]     u_packer.wr_word_q[47]$_DFFE_PP_/D
word_next[0]  u_packer.wr_word_q[44]$_DFFE_PP_/D
word_next[1]  u_packer.wr_word_q[45]$_DFFE_PP_/D
word_next[2]  u_packer.wr_word_q[46]$_DFFE_PP_/D
word_next[3]  u_packer.wr_word_q[47]$_DFFE_PP_/D
count_d[0]    spare_flop/D
count_d[1]    spare_flop/D
count_d[2]    spare_flop/D
count_d[3]    spare_flop/D
count_qn[0]   spare_flop/QN  u_packer.sequence_q[0]$_DFFE_PP_
count_qn[1]   spare_flop/QN  u_packer.sequence_q[1]$_DFFE_PP_
count_qn[2]   spare_flop/QN  u_packer.sequence_q[2]$_DFFE_PP_
count_qn[3]   spare_flop/QN  u_packer.sequence_q[3]$_DFFE_PP_
