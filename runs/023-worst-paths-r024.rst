Worst paths of layout r024
==========================

``make worst-paths`` ran on the signed-off layout r024 (commit 081ed7f) with
its own extracted parasitics and with ``SIGNOFF_REPORT`` naming the report
of run 020, in the way that run 016 describes for r018. The tables below are
its output as written.

In mode func at SS, the worst setup path now comes in from a port: ``rst_n``
gates ``s_valid`` into the south capture flop with the west budget of
475 ps, and passes by 21.2 ps. Five of the ten are ``s_data`` bits into
their capture flops, at 25 to 28 ps, which the south budget of 620 ps
leaves about 300 ps for. The lanes' cones of run 016 remain: the pass FIFO
count behind ``c_base`` and the level (``dme_lane_pass.sv:121``), the grid
port's write data (``dme_lane.sv:813``) and the commit requantizer's bypass
(``dme_lane_fill.sv:423``). The layout's own parasitics put setup 5.7 ps
below sign-off's +26.9 ps, as run 016 found for its layout. The hold tables
hold scan links at 9.5 to 10.6 ps in both modes, and setup in mode shift
passes by 3.19 ns. None of the changes in the notes was tried, and the
typical corner was not timed.

.. list-table:: Setup, mode func, SS
   :header-rows: 1
   :widths: 3 24 24 7 14 28

   * - #
     - start
     - end
     - slack (ps)
     - limiting line
     - possible change
   * - 1
     - ``rst_n`` (port)
     - ``u_ingest.capture_valid`` (dme_ingest.sv:41)
     - 21.2
     - dme_ingest.sv:41
     - rst_n arrives with the west budget of 475 ps and gates s_valid into the capture flop, so that a beat at an edge that samples reset is dropped. A flop on rst_n at the pin would free the path, but the drop would then come a cycle late, which the specification's reset rules would have to allow.
   * - 2
     - ``g_lane[0].u_lane.u_pass.c_base[0]`` (dme_lane_pass.sv:198)
     - ``g_lane[0].u_lane.u_pass.fifo_count[2]`` (dme_lane_pass.sv:351)
     - 23.9
     - dme_lane_pass.sv:121
     - The pass base enters the same c_spread and div5 compares into fifo_pop as the level. Register c_spread at each level start, or step a word and lane counter instead of dividing c_m by 5.
   * - 3
     - ``g_lane[0].u_lane.head`` (dme_lane.sv:500)
     - ``g_lane[0].u_lane.grid_wdata[43]`` (dme_lane.sv:843, 846)
     - 24.5
     - dme_lane.sv:813
     - The pass and fill target requests, with their level shifts and div5 compares, set the grants that enable grid_wdata, and hold buffers sit at its D pin. Load grid_wdata on the write requests alone, since grid_we marks the cycles that use it, or move the hold buffers onto the beat_fifo leg.
   * - 4
     - ``s_data[37]`` (port)
     - ``u_ingest.capture_data[37]`` (dme_ingest.sv:40)
     - 25.3
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 5
     - ``s_data[22]`` (port)
     - ``u_ingest.capture_data[22]`` (dme_ingest.sv:40)
     - 25.6
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 6
     - ``s_data[23]`` (port)
     - ``u_ingest.capture_data[23]`` (dme_ingest.sv:40)
     - 26.8
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 7
     - ``g_lane[2].u_lane.u_fill.g_commit[0].u_requant.high_q[2]`` (dme_lane_requant.sv:42)
     - ``g_lane[2].u_lane.u_fill.g_commit[0].u_requant.low_q[8]`` (dme_lane_requant.sv:43)
     - 27.3
     - dme_lane_fill.sv:423
     - The clamp and add of one commit feed the next commit's limits through this bypass, so both requantizer stages run in one cycle. A one-cycle gap before the first point of lattice row 1 would let it read saved instead.
   * - 8
     - ``g_lane[0].u_lane.u_pass.c_base[0]`` (dme_lane_pass.sv:198)
     - ``g_lane[0].u_lane.u_pass.fifo_count[1]`` (dme_lane_pass.sv:351)
     - 27.4
     - dme_lane_pass.sv:121
     - The pass base enters the same c_spread and div5 compares into fifo_pop as the level. Register c_spread at each level start, or step a word and lane counter instead of dividing c_m by 5.
   * - 9
     - ``s_data[29]`` (port)
     - ``u_ingest.capture_data[29]`` (dme_ingest.sv:40)
     - 27.8
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 10
     - ``s_data[26]`` (port)
     - ``u_ingest.capture_data[26]`` (dme_ingest.sv:40)
     - 28.1
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.

.. list-table:: Hold, mode func, FF
   :header-rows: 1
   :widths: 3 24 24 7 14 28

   * - #
     - start
     - end
     - slack (ps)
     - limiting line
     - possible change
   * - 1
     - ``g_lane[0].u_lane.u_pass.g_format[1].g_shift[2].u_quantizer.high_q[12]`` (dme_quantizer.sv:44)
     - ``g_lane[0].u_lane.u_pass.g_format[1].g_shift[2].u_quantizer.low_q[11]`` (dme_quantizer.sv:45)
     - 9.5
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 181.6 ps at launch and 211.1 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 2
     - ``g_lane[0].u_lane.u_pass.g_format[0].g_shift[1].u_quantizer.difference[6]`` (dme_quantizer.sv:66)
     - ``g_lane[0].u_lane.u_pass.g_format[0].g_shift[1].u_quantizer.difference[1]`` (dme_quantizer.sv:66)
     - 9.6
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 179.6 ps at launch and 214.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 3
     - ``g_lane[2].u_lane.u_edges.stage[200]`` (dme_lane_edges.sv:171)
     - ``g_lane[2].u_lane.u_edges.stage[195]`` (dme_lane_edges.sv:171)
     - 9.9
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 178.1 ps at launch and 209.2 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 4
     - ``u_ingest.skid_data[67]`` (dme_ingest.sv:76)
     - ``u_ingest.in_data[66]`` (dme_ingest.sv:251)
     - 10.0
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 180.5 ps at launch and 209.8 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 5
     - ``g_lane[0].u_lane.u_pass.g_format[0].g_shift[1].u_quantizer.difference[2]`` (dme_quantizer.sv:66)
     - ``g_lane[0].u_lane.u_pass.g_format[0].g_shift[1].u_quantizer.quotient_q[10]`` (dme_quantizer.sv:43)
     - 10.1
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 179.7 ps at launch and 215.0 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 6
     - ``g_lane[2].u_lane.u_fill.c1_store[40]`` (dme_lane_fill.sv:401, 402)
     - ``g_lane[2].u_lane.u_fill.c1_store[24]`` (dme_lane_fill.sv:401, 402)
     - 10.1
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 179.5 ps at launch and 212.6 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 7
     - ``g_lane[2].u_lane.u_pass.best_shift[7]`` (dme_lane_pass.sv:643, 646)
     - ``g_lane[2].u_lane.u_pass.best_shift[4]`` (dme_lane_pass.sv:643, 646)
     - 10.2
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 186.3 ps at launch and 220.9 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 8
     - ``u_ingest.in_data[94]`` (dme_ingest.sv:251)
     - ``u_ingest.in_data[106]`` (dme_ingest.sv:251)
     - 10.5
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 170.8 ps at launch and 202.8 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 9
     - ``u_dispatch.u_scoreboard.full[34]`` (dme_dispatch_scoreboard.sv:53)
     - ``u_dispatch.u_scoreboard.full[45]`` (dme_dispatch_scoreboard.sv:53)
     - 10.5
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 171.9 ps at launch and 204.9 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 10
     - ``g_lane[1].u_lane.u_fill.line[589]`` (dme_lane_fill.sv:509)
     - ``g_lane[1].u_lane.u_fill.line[632]`` (dme_lane_fill.sv:509)
     - 10.6
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 180.3 ps at launch and 211.8 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.

.. list-table:: Setup, mode shift, SS
   :header-rows: 1
   :widths: 3 24 24 7 14 28

   * - #
     - start
     - end
     - slack (ps)
     - limiting line
     - possible change
   * - 1
     - ``s_data[37]`` (port)
     - ``u_ingest.capture_data[37]`` (dme_ingest.sv:40)
     - 3193.3
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 2
     - ``s_data[22]`` (port)
     - ``u_ingest.capture_data[22]`` (dme_ingest.sv:40)
     - 3193.6
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 3
     - ``s_data[23]`` (port)
     - ``u_ingest.capture_data[23]`` (dme_ingest.sv:40)
     - 3194.8
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 4
     - ``s_data[29]`` (port)
     - ``u_ingest.capture_data[29]`` (dme_ingest.sv:40)
     - 3195.8
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 5
     - ``s_data[26]`` (port)
     - ``u_ingest.capture_data[26]`` (dme_ingest.sv:40)
     - 3196.1
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 6
     - ``s_data[28]`` (port)
     - ``u_ingest.capture_data[28]`` (dme_ingest.sv:40)
     - 3196.2
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 7
     - ``s_data[63]`` (port)
     - ``u_ingest.capture_data[63]`` (dme_ingest.sv:40)
     - 3196.2
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 8
     - ``s_data[19]`` (port)
     - ``u_ingest.capture_data[19]`` (dme_ingest.sv:40)
     - 3196.2
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 9
     - ``s_data[21]`` (port)
     - ``u_ingest.capture_data[21]`` (dme_ingest.sv:40)
     - 3196.2
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.
   * - 10
     - ``s_data[66]`` (port)
     - ``u_ingest.capture_data[66]`` (dme_ingest.sv:40)
     - 3196.3
     - dme_ingest.sv:40
     - In mode func the south budget leaves about 300 ps from the pin to the capture flop, which stands next to its pin with only the wire in between. Only a shorter wire or a stronger input buffer would help. In mode shift these paths have 65% of the 10 ns period.

.. list-table:: Hold, mode shift, FF
   :header-rows: 1
   :widths: 3 24 24 7 14 28

   * - #
     - start
     - end
     - slack (ps)
     - limiting line
     - possible change
   * - 1
     - ``g_lane[0].u_lane.u_pass.g_format[1].g_shift[2].u_quantizer.high_q[12]`` (dme_quantizer.sv:44)
     - ``g_lane[0].u_lane.u_pass.g_format[1].g_shift[2].u_quantizer.low_q[11]`` (dme_quantizer.sv:45)
     - 9.5
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 181.6 ps at launch and 211.1 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 2
     - ``g_lane[0].u_lane.u_pass.g_format[0].g_shift[1].u_quantizer.difference[6]`` (dme_quantizer.sv:66)
     - ``g_lane[0].u_lane.u_pass.g_format[0].g_shift[1].u_quantizer.difference[1]`` (dme_quantizer.sv:66)
     - 9.6
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 179.6 ps at launch and 214.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 3
     - ``g_lane[2].u_lane.u_edges.stage[200]`` (dme_lane_edges.sv:171)
     - ``g_lane[2].u_lane.u_edges.stage[195]`` (dme_lane_edges.sv:171)
     - 9.9
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 178.1 ps at launch and 209.2 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 4
     - ``u_ingest.skid_data[67]`` (dme_ingest.sv:76)
     - ``u_ingest.in_data[66]`` (dme_ingest.sv:251)
     - 10.0
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 180.5 ps at launch and 209.8 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 5
     - ``g_lane[0].u_lane.u_pass.g_format[0].g_shift[1].u_quantizer.difference[2]`` (dme_quantizer.sv:66)
     - ``g_lane[0].u_lane.u_pass.g_format[0].g_shift[1].u_quantizer.quotient_q[10]`` (dme_quantizer.sv:43)
     - 10.1
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 179.7 ps at launch and 215.0 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 6
     - ``g_lane[2].u_lane.u_fill.c1_store[40]`` (dme_lane_fill.sv:401, 402)
     - ``g_lane[2].u_lane.u_fill.c1_store[24]`` (dme_lane_fill.sv:401, 402)
     - 10.1
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 179.5 ps at launch and 212.6 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 7
     - ``g_lane[2].u_lane.u_pass.best_shift[7]`` (dme_lane_pass.sv:643, 646)
     - ``g_lane[2].u_lane.u_pass.best_shift[4]`` (dme_lane_pass.sv:643, 646)
     - 10.2
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 186.3 ps at launch and 220.9 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 8
     - ``u_ingest.in_data[94]`` (dme_ingest.sv:251)
     - ``u_ingest.in_data[106]`` (dme_ingest.sv:251)
     - 10.5
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 170.8 ps at launch and 202.8 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 9
     - ``u_dispatch.u_scoreboard.full[34]`` (dme_dispatch_scoreboard.sv:53)
     - ``u_dispatch.u_scoreboard.full[45]`` (dme_dispatch_scoreboard.sv:53)
     - 10.5
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 171.9 ps at launch and 204.9 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 10
     - ``g_lane[1].u_lane.u_fill.line[589]`` (dme_lane_fill.sv:509)
     - ``g_lane[1].u_lane.u_fill.line[632]`` (dme_lane_fill.sv:509)
     - 10.6
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 180.3 ps at launch and 211.8 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.

.. list-table:: Worst slack against sign-off (ps)
   :header-rows: 1
   :widths: 30 14 14 14

   * - check
     - this report
     - sign-off
     - difference
   * - setup, mode func, SS
     - 21.2
     - 26.9
     - -5.7
   * - hold, mode func, FF
     - 9.5
     - 9.5
     - +0.0
   * - hold, mode func, SS
     - 28.7
     - 28.6
     - +0.1
   * - setup, mode func, FF
     - 150.6
     - 151.2
     - -0.6
   * - setup, mode shift, SS
     - 3193.3
     - 3196.3
     - -3.0
   * - hold, mode shift, FF
     - 9.5
     - 9.5
     - +0.0
   * - hold, mode shift, SS
     - 28.7
     - 28.6
     - +0.1
   * - setup, mode shift, FF
     - 3318.6
     - 3319.2
     - -0.6
