Worst paths of layout r018
==========================

.. |layout-commit| replace:: commit e42389b

This run traces the ten worst setup paths at SS and the ten worst hold paths at FF,
in modes func and shift, on the routed layout r018 (|layout-commit|) with
the parasitics that its final stage extracted. ``make worst-paths`` ran with
``ROUTED_DIR`` naming the r018 flow folder and ``SIGNOFF_REPORT`` its whole
sign-off report. It times the layout in four layout-tool sessions
(``scripts/worst_paths.tcl``), one for each mode and corner with only that
corner's Liberty loaded, and ``scripts/worst_paths.py`` then maps each start
and end through the instance hierarchy of ``rtl/`` to the line that assigns
the register. The notes and the lines inside a path come from
``scripts/worst_paths_notes.tsv``. The four tables at the end are the
target's output as written, so a later layout gets new ones from the same
command.

Setup in mode func
------------------

All ten setup paths lie inside the lanes and pass by 22 to 27 ps. They come
from three cones. The triangle level (``ctx_desc``) and the fill walk's level
(``w_level``) pass through a level subtract, a shift and two divide-by-5
compares before they reach the pass FIFO count or the grid port's grants,
and the grants enable ``grid_wdata``. The third cone is a loop in the commit
requantizer, where one commit's clamp and add feed the next commit's limits
through the row-1 bypass. Each ``grid_wdata`` path also carries three hold
buffers at its D pin, about 70 ps at SS, which guard the short path from
``beat_fifo``. On the two bits that were checked, that path holds with 41
and 43 ps to spare at FF.

Every one of these paths starts at a register that is clocked 18 to 47 ps
after its capture register once the common part of the tree is taken off
(launch 307 to 323 ps, capture 261 to 270 ps at SS). The ``ctx_desc`` paths
lose the most, 44 to 47 ps. ``ctx_desc`` sits behind a clock gate that
synthesis inferred on the free clock and ``fifo_count`` behind the lane's
own gate, so the two branches part near the root. An earlier leaf for the
launch registers could gain tens of picoseconds without touching the RTL.
Neither this nor the changes in the notes was tried.

Hold, and setup in mode shift
-----------------------------

The ten worst hold paths at FF are scan links, from one flop's QN straight
to the next one's SI with no cell between. They pass by 9.0 to 10.6 ps after
the 8 ps uncertainty. The launch clock arrives at 160 to 168 ps (early) and
the capture clock at 188 to 197 ps (late), of which the common part of the
tree gives back 18 to 23 ps. The SI checks are timed in mode func as well,
although the chains only shift in mode shift, so both hold tables hold the
same paths. The worst setup paths in mode shift run from ``s_data`` into the
south capture flops and pass by 3.24 ns, because shift gives the south
inputs 65% of its 10 ns period.

Against sign-off
----------------

The last column holds the figures of the whole sign-off run on r018. The
same script was also run once with sign-off's own extraction in place of the
layout's (``PATHS_SPEF``). All figures are in ps.

=========================  ==============  ==================  ========
worst slack                layout's SPEF   sign-off's SPEF     sign-off
=========================  ==============  ==================  ========
setup, mode func, SS       +22.2           +30.1               +30.5
hold, mode func, FF        +9.0            +8.9                +8.8
setup, mode shift, SS      +3,238.6        +3,237.9            +3,238.9
hold, mode shift, FF       +9.0            +8.9                +8.8
hold, SS, either mode      +30.1           +26.8               +27.9
setup, FF, either mode     +171.2          +170.7              +171.2
=========================  ==============  ==================  ========

With the layout's parasitics hold at FF is within 0.2 ps of sign-off's,
hold at SS 2.2 ps better and setup in mode func at SS 8.3 ps worse. The
difference is the extraction. The layout's SPEF holds 147.0 pF of net
capacitance and sign-off's 133.3 pF, 10% less, and the worst path's data
delay falls from 757.4 to 750.5 ps between the two. With sign-off's SPEF the
script comes within 1.1 ps of every sign-off figure, and nine of the ten
worst setup endpoints are the same, from the same three cones. The timer and
the constraints therefore agree with sign-off, and the tables below are
about 8 ps pessimistic on setup in mode func.

The mapping refuses a name that it cannot place in the RTL and exits 1. The
self-test (``make worst-paths-selftest``) gives it a copy of the func SS
table whose worst path ends at a register that the RTL lacks::

    worst_paths: cannot map, g_lane[0].u_lane.u_pass.fifo_depth[2]$_DFF_P_/D:
      no register fifo_depth is assigned in dme_lane_pass (dme_lane_pass.sv)
    worst-paths-selftest: refused as expected (exit 1)

With the good table in its place the self-test itself reported
``MISSED, exit 0`` and failed.

Read and not read
-----------------

The sessions read ``final.odb`` and ``final.spef`` of r018, the committed
SDC in each mode, and the LVT views of the chosen corner with the SRAMs'
typical views, which carry the SDC's 10% derate. The mapping read ``rtl/``
and ``sram/``. The typical corner was not timed, and no path in the tables
touches an SRAM, so none rests on the typical-only views. A path that ends at
a clock gate that synthesis inferred (``clockgate$_N``) has no RTL register
to point at and would stop the mapping. None is among the worst ten here.
The lines inside a path and the changes in the notes come from reading the
RTL and the path reports, because the netlist's gate names carry no RTL
line.

Tables
------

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
     - ``g_lane[0].u_lane.ctx_desc[85]`` (dme_lane.sv:153)
     - ``g_lane[0].u_lane.u_pass.fifo_count[2]`` (dme_lane_pass.sv:351)
     - 22.2
     - dme_lane_pass.sv:121
     - The level goes through c_spread, the shift of c_m and the two div5 compares of c_pop into fifo_pop. Register c_spread at each level start, or step a word and lane counter instead of dividing c_m by 5.
   * - 2
     - ``g_lane[1].u_lane.ctx_desc[83]`` (dme_lane.sv:153)
     - ``g_lane[1].u_lane.grid_wdata[15]`` (dme_lane.sv:843, 846)
     - 25.0
     - dme_lane.sv:813
     - The pass and fill target requests, with their level shifts and div5 compares, set the grants that enable grid_wdata, and hold buffers sit at its D pin. Load grid_wdata on the write requests alone, since grid_we marks the cycles that use it, or move the hold buffers onto the beat_fifo leg.
   * - 3
     - ``g_lane[0].u_lane.ctx_desc[85]`` (dme_lane.sv:153)
     - ``g_lane[0].u_lane.u_pass.fifo_count[1]`` (dme_lane_pass.sv:351)
     - 25.2
     - dme_lane_pass.sv:121
     - The level goes through c_spread, the shift of c_m and the two div5 compares of c_pop into fifo_pop. Register c_spread at each level start, or step a word and lane counter instead of dividing c_m by 5.
   * - 4
     - ``g_lane[2].u_lane.u_fill.w_level[0]`` (dme_lane_fill.sv:261)
     - ``g_lane[2].u_lane.grid_wdata[32]`` (dme_lane.sv:843, 846)
     - 25.3
     - dme_lane.sv:813
     - The pass and fill target requests, with their level shifts and div5 compares, set the grants that enable grid_wdata, and hold buffers sit at its D pin. Load grid_wdata on the write requests alone, since grid_we marks the cycles that use it, or move the hold buffers onto the beat_fifo leg.
   * - 5
     - ``g_lane[2].u_lane.u_fill.w_level[0]`` (dme_lane_fill.sv:261)
     - ``g_lane[2].u_lane.grid_wdata[30]`` (dme_lane.sv:843, 846)
     - 26.0
     - dme_lane.sv:813
     - The pass and fill target requests, with their level shifts and div5 compares, set the grants that enable grid_wdata, and hold buffers sit at its D pin. Load grid_wdata on the write requests alone, since grid_we marks the cycles that use it, or move the hold buffers onto the beat_fifo leg.
   * - 6
     - ``g_lane[1].u_lane.ctx_desc[83]`` (dme_lane.sv:153)
     - ``g_lane[1].u_lane.grid_wdata[24]`` (dme_lane.sv:843, 846)
     - 27.0
     - dme_lane.sv:813
     - The pass and fill target requests, with their level shifts and div5 compares, set the grants that enable grid_wdata, and hold buffers sit at its D pin. Load grid_wdata on the write requests alone, since grid_we marks the cycles that use it, or move the hold buffers onto the beat_fifo leg.
   * - 7
     - ``g_lane[2].u_lane.u_fill.g_commit[0].u_requant.quotient_q[8]`` (dme_lane_requant.sv:41)
     - ``g_lane[2].u_lane.u_fill.g_commit[0].u_requant.low_q[8]`` (dme_lane_requant.sv:43)
     - 27.1
     - dme_lane_fill.sv:423
     - The clamp and add of one commit feed the next commit's limits through this bypass, so both requantizer stages run in one cycle. A one-cycle gap before the first point of lattice row 1 would let it read saved instead.
   * - 8
     - ``g_lane[0].u_lane.u_fill.g_commit[0].u_requant.quotient_q[9]`` (dme_lane_requant.sv:41)
     - ``g_lane[0].u_lane.u_fill.g_commit[0].u_requant.low_q[5]`` (dme_lane_requant.sv:43)
     - 27.2
     - dme_lane_fill.sv:423
     - The clamp and add of one commit feed the next commit's limits through this bypass, so both requantizer stages run in one cycle. A one-cycle gap before the first point of lattice row 1 would let it read saved instead.
   * - 9
     - ``g_lane[0].u_lane.u_fill.g_commit[0].u_requant.quotient_q[9]`` (dme_lane_requant.sv:41)
     - ``g_lane[0].u_lane.u_fill.g_commit[0].u_requant.low_q[6]`` (dme_lane_requant.sv:43)
     - 27.2
     - dme_lane_fill.sv:423
     - The clamp and add of one commit feed the next commit's limits through this bypass, so both requantizer stages run in one cycle. A one-cycle gap before the first point of lattice row 1 would let it read saved instead.
   * - 10
     - ``g_lane[0].u_lane.u_fill.g_commit[0].u_requant.quotient_q[9]`` (dme_lane_requant.sv:41)
     - ``g_lane[0].u_lane.u_fill.g_commit[0].u_requant.low_q[9]`` (dme_lane_requant.sv:43)
     - 27.3
     - dme_lane_fill.sv:423
     - The clamp and add of one commit feed the next commit's limits through this bypass, so both requantizer stages run in one cycle. A one-cycle gap before the first point of lattice row 1 would let it read saved instead.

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
     - ``g_lane[1].u_lane.u_fill.cache_word[1]`` (dme_lane_fill.sv:238)
     - ``g_lane[1].u_lane.u_fill.cache_word[3]`` (dme_lane_fill.sv:238)
     - 9.0
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 166.9 ps at launch and 196.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 2
     - ``g_lane[0].u_lane.u_fill.pending_index[7]`` (dme_lane_fill.sv:603, 616)
     - ``g_lane[0].u_lane.u_fill.pack[72]`` (dme_lane_fill.sv:605, 608)
     - 9.7
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 165.5 ps at launch and 195.3 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 3
     - ``g_lane[0].u_lane.u_fill.pending_data[77]`` (dme_lane_fill.sv:602, 615)
     - ``g_lane[0].u_lane.u_fill.pending_data[72]`` (dme_lane_fill.sv:602, 615)
     - 9.9
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 164.5 ps at launch and 193.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 4
     - ``u_edge_table.et_rdata[67]`` (dme_edge_table.sv:246)
     - ``u_edge_table.et_rdata[71]`` (dme_edge_table.sv:246)
     - 10.1
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 162.0 ps at launch and 190.8 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 5
     - ``g_lane[2].u_lane.u_pass.winners[79]`` (dme_lane_pass.sv:705)
     - ``g_lane[2].u_lane.u_pass.winners[19]`` (dme_lane_pass.sv:705)
     - 10.2
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 168.1 ps at launch and 196.6 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 6
     - ``g_lane[2].u_lane.u_fill.c1_store[56]`` (dme_lane_fill.sv:401, 402)
     - ``g_lane[2].u_lane.u_fill.c1_store[43]`` (dme_lane_fill.sv:401, 402)
     - 10.3
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 164.2 ps at launch and 192.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 7
     - ``g_lane[2].u_lane.u_fill.pending_data[42]`` (dme_lane_fill.sv:602, 615)
     - ``g_lane[2].u_lane.u_fill.pack[55]`` (dme_lane_fill.sv:605, 608)
     - 10.4
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 164.1 ps at launch and 192.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 8
     - ``u_packer.wr_word_q[43]`` (dme_packer.sv:434)
     - ``u_packer.wr_word_q[20]`` (dme_packer.sv:434)
     - 10.4
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 163.0 ps at launch and 190.7 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 9
     - ``g_lane[0].u_lane.u_fill.saved[16]`` (dme_lane_fill.sv:489)
     - ``g_lane[0].u_lane.u_drain.d3_store[42]`` (dme_lane_drain.sv:234)
     - 10.5
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 160.5 ps at launch and 188.2 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 10
     - ``g_lane[1].u_lane.wait_stores[2]`` (dme_lane.sv:112, 132, 137)
     - ``g_lane[1].u_lane.wait_loads[3]`` (dme_lane.sv:114, 139)
     - 10.6
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 168.1 ps at launch and 194.7 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.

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
     - ``s_data[14]`` (port)
     - ``u_ingest.capture_data[14]`` (dme_ingest.sv:40)
     - 3238.6
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 2
     - ``s_data[17]`` (port)
     - ``u_ingest.capture_data[17]`` (dme_ingest.sv:40)
     - 3238.9
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 3
     - ``s_data[15]`` (port)
     - ``u_ingest.capture_data[15]`` (dme_ingest.sv:40)
     - 3239.7
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 4
     - ``s_data[78]`` (port)
     - ``u_ingest.capture_data[78]`` (dme_ingest.sv:40)
     - 3239.8
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 5
     - ``s_data[2]`` (port)
     - ``u_ingest.capture_data[2]`` (dme_ingest.sv:40)
     - 3240.1
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 6
     - ``s_data[16]`` (port)
     - ``u_ingest.capture_data[16]`` (dme_ingest.sv:40)
     - 3240.2
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 7
     - ``s_data[0]`` (port)
     - ``u_ingest.capture_data[0]`` (dme_ingest.sv:40)
     - 3240.6
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 8
     - ``s_data[1]`` (port)
     - ``u_ingest.capture_data[1]`` (dme_ingest.sv:40)
     - 3240.8
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 9
     - ``s_data[3]`` (port)
     - ``u_ingest.capture_data[3]`` (dme_ingest.sv:40)
     - 3241.2
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.
   * - 10
     - ``s_data[9]`` (port)
     - ``u_ingest.capture_data[9]`` (dme_ingest.sv:40)
     - 3241.3
     - dme_ingest.sv:40
     - Shift gives the south inputs 65% of the 10 ns period and the capture flops sit at the pins, so nothing needs to change. In mode func these paths are not among the worst ten.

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
     - ``g_lane[1].u_lane.u_fill.cache_word[1]`` (dme_lane_fill.sv:238)
     - ``g_lane[1].u_lane.u_fill.cache_word[3]`` (dme_lane_fill.sv:238)
     - 9.0
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 166.9 ps at launch and 196.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 2
     - ``g_lane[0].u_lane.u_fill.pending_index[7]`` (dme_lane_fill.sv:603, 616)
     - ``g_lane[0].u_lane.u_fill.pack[72]`` (dme_lane_fill.sv:605, 608)
     - 9.7
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 165.5 ps at launch and 195.3 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 3
     - ``g_lane[0].u_lane.u_fill.pending_data[77]`` (dme_lane_fill.sv:602, 615)
     - ``g_lane[0].u_lane.u_fill.pending_data[72]`` (dme_lane_fill.sv:602, 615)
     - 9.9
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 164.5 ps at launch and 193.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 4
     - ``u_edge_table.et_rdata[67]`` (dme_edge_table.sv:246)
     - ``u_edge_table.et_rdata[71]`` (dme_edge_table.sv:246)
     - 10.1
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 162.0 ps at launch and 190.8 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 5
     - ``g_lane[2].u_lane.u_pass.winners[79]`` (dme_lane_pass.sv:705)
     - ``g_lane[2].u_lane.u_pass.winners[19]`` (dme_lane_pass.sv:705)
     - 10.2
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 168.1 ps at launch and 196.6 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 6
     - ``g_lane[2].u_lane.u_fill.c1_store[56]`` (dme_lane_fill.sv:401, 402)
     - ``g_lane[2].u_lane.u_fill.c1_store[43]`` (dme_lane_fill.sv:401, 402)
     - 10.3
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 164.2 ps at launch and 192.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 7
     - ``g_lane[2].u_lane.u_fill.pending_data[42]`` (dme_lane_fill.sv:602, 615)
     - ``g_lane[2].u_lane.u_fill.pack[55]`` (dme_lane_fill.sv:605, 608)
     - 10.4
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 164.1 ps at launch and 192.5 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 8
     - ``u_packer.wr_word_q[43]`` (dme_packer.sv:434)
     - ``u_packer.wr_word_q[20]`` (dme_packer.sv:434)
     - 10.4
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 163.0 ps at launch and 190.7 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 9
     - ``g_lane[0].u_lane.u_fill.saved[16]`` (dme_lane_fill.sv:489)
     - ``g_lane[0].u_lane.u_drain.d3_store[42]`` (dme_lane_drain.sv:234)
     - 10.5
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 160.5 ps at launch and 188.2 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
   * - 10
     - ``g_lane[1].u_lane.wait_stores[2]`` (dme_lane.sv:112, 132, 137)
     - ``g_lane[1].u_lane.wait_loads[3]`` (dme_lane.sv:114, 139)
     - 10.6
     - scan link, stitched in the layout
     - A scan link with no cell between, clocked at 168.1 ps at launch and 194.7 ps at capture. A delay cell at SI, or stitching the link within one clock leaf, would add margin. Mode func never shifts but times the link.
