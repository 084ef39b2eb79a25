Parowan-DME specification
=========================

Parowan-DME encodes displacement micromaps for the BVH builder of a ray-tracing
GPU. A base triangle arrives on the south stream with up to 561 micro-vertex
displacements (subdivision level 5, 11-bit unorm). One of the encode lanes
compresses it level by level, tries eight shifts per level in two passes of
four for both block formats, and the bit packer sends the chosen block out of
the north stream. The block has one clock (``clk``, 1.05 GHz at SS, 0.63 V,
100 C) and is signed off as one level on ASAP7.

This document is the plan that the RTL, the reference model (``model/``) and
the testbench are written from. Port, packet and register tables are in the
interface document.

Function
--------

Grid and levels
~~~~~~~~~~~~~~~

Vertices are named by barycentric coordinates ``(i, j)`` on the level-5 grid,
with ``i, j >= 0`` and ``i + j <= 32``. Row ``i`` holds ``33 - i`` vertices.
The three corners are A = (0, 0), B = (0, 32) and C = (32, 0).

A vertex belongs to level ``l`` (1 to 5) when ``i`` and ``j`` are multiples of
``h = 2^(5-l)`` but not both multiples of ``2h``. The corners are level 0.
Level ``l`` adds 3, 9, 30, 108 and 408 vertices for ``l`` = 1 to 5. A triangle
of level ``L`` (0 to 5) holds the vertices of levels 0 to ``L``, still named by
their level-5 coordinates, so a level-``L`` triangle is the first ``L`` levels
of a level-5 one.

The three outer edges run A to B, B to C and C to A:

======  ==========================  ==============================
edge    vertex at position ``k``    corners (position 0, 32)
======  ==========================  ==============================
0       (0, k)                      A, B
1       (k, 32 - k)                 B, C
2       (32 - k, 0)                 C, A
======  ==========================  ==============================

A level-``L`` triangle has ``2^L + 1`` vertices on each edge. They are counted
by the edge index ``m = k / 2^(5-L)``, from 0 to ``2^L``. Every vertex of
level 1 or more that lies on edge ``e`` (corners excluded) is in group ``e``,
and the rest are in group 3, the interior.

The level order of the vertices of one level is: edge 0 by rising position,
then edge 1, then edge 2, then the interior in row-major order (``i`` rising,
then ``j`` rising). Codes and error sums follow it.

Prediction
~~~~~~~~~~

A level-``l`` vertex splits a level-``(l-1)`` lattice edge, with ``h = 2^(5-l)``:

=========================  ===============================
``i/h``, ``j/h``           endpoints
=========================  ===============================
odd, even                  (i - h, j) and (i + h, j)
even, odd                  (i, j - h) and (i, j + h)
odd, odd                   (i - h, j + h) and (i + h, j - h)
=========================  ===============================

An edge vertex is therefore predicted only from vertices of its own edge. The
prediction is ``p = (a + b + 1) >> 1``, where ``a`` and ``b`` are the
reconstructed values of the endpoints in the format being tried (the anchor
value for a corner).

Quantizer
~~~~~~~~~

For a vertex with target ``t``, prediction ``p``, shift ``s`` (0 to 7) and code
width ``w``:

1. ``r = t - p`` (-2047 to 2047).
2. ``q0 = (r + (2^s >> 1)) >> s``, an arithmetic shift, so the residual is
   rounded to the nearest step with halves rounded up. For ``s = 0``,
   ``q0 = r``.
3. ``hi = min(2^(w-1) - 1, (2047 - p) >> s)`` and
   ``lo = max(-2^(w-1), -(p >> s))``.
4. ``q = min(max(q0, lo), hi)``. The code is ``q`` in ``w``-bit two's
   complement.
5. The reconstruction is ``p + q * 2^s``, which always lies in 0 to 2047, and
   the error is ``|t - (p + q * 2^s)|``.

For example, ``t = 1000``, ``p = 990``, ``s = 2`` and ``w = 4`` give
``r = 10``, ``q0 = (10 + 2) >> 2 = 3``, ``hi = 7``, ``lo = -8``, ``q = 3``,
a reconstruction of 1002 and an error of 2.

Formats
~~~~~~~

Two formats cover each level. The code width of a level-``l`` vertex depends
only on ``l``:

=========  ====  ====  ====  ====  ====  ====
level      0     1     2     3     4     5
=========  ====  ====  ====  ====  ====  ====
D width    11    11    8     4     2     1
W width    11    11    10    7     4     2
=========  ====  ====  ====  ====  ====  ====

Level 0 holds the anchors, which are sent as plain 11-bit values. A format's
block has a fixed number of 256-bit data words for each triangle level. W has
twice the words of D:

==================  ====  ====  ====  ====  ====  ====
triangle level      0     1     2     3     4     5
==================  ====  ====  ====  ====  ====  ====
D data words        1     1     1     2     3     4
W data words        2     2     2     4     6     8
D bits used         33    78    162   294   522   942
W bits used         33    78    180   402   846   1674
==================  ====  ====  ====  ====  ====  ====

At level 5 this is format D in 128 bytes (1024 micro-triangles in 128 bytes)
and format W in 256 bytes. Every W width is at least the D width, so W can
reproduce any edge that either format produced.

Error sums and shift select
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each format keeps its own reconstructions, so both formats are encoded side by
side. For every level ``l``, format, group and shift, the lane adds up the
errors of the group's level-``l`` vertices quantized with that shift. These
are the 64 error sums of a level (2 formats x 4 groups x 8 shifts). A sum is
at most 360 x 2047, so it fits in 20 bits.

After a level, each group of each format takes the shift with the least sum.
On a tie the smaller shift wins, so a group with no vertices (the interior at
level 1) takes shift 0. The level's vertices are then reconstructed with the
winning shifts, and those reconstructions are the endpoints of the next
level.

The total error of a format is the sum of the winning sums of every group at
every level, at most 558 x 2047 (21 bits).

Locked edges and anchors
~~~~~~~~~~~~~~~~~~~~~~~~

An edge can be loaded from an edge slot (see Edge slots). A loaded edge is
locked: its ``2^L + 1`` values replace the triangle's own targets on that edge,
corners included. The anchors are then taken in this order:

======  ====================================================================
corner  anchor
======  ====================================================================
A       edge 0's value at position 0 if edge 0 is loaded, else edge 2's at 32
        if edge 2 is loaded, else the payload's edge 0 value at position 0
B       edge 0's value at 32 if edge 0 is loaded, else edge 1's at position 0
C       edge 1's value at 32 if edge 1 is loaded, else edge 2's at position 0
======  ====================================================================

For an edge that is not loaded, the payload's copy of its end corner
(position 32) is not used.

A loaded edge is exact in a format when both of its corner values equal the
anchors at those corners and its group's winning sum is zero at every level.
Because an edge vertex is predicted only from its own edge, this means that
the block decodes to the loaded values bit for bit. Two loaded edges that
disagree on their shared corner make the higher-numbered edge inexact in both
formats.

Format decision
~~~~~~~~~~~~~~~

Each triangle carries the configuration that was in force when its header
passed the ingest (see Configuration). Format D is kept when D is enabled, its
total error is at most the error bound, and each of its loaded edges is exact.
Otherwise W is kept if it is enabled, and D if it is not. A disabled format is
never sent. The block header says whether the kept format met the bound and
whether its loaded edges are all exact (true when no edge is loaded), and it
gives both formats' total errors.

Block contents
~~~~~~~~~~~~~~

The data words of a block carry one bit stream, bit ``n`` in bit ``n mod 256``
of data word ``n / 256``. Unused bits are zero. The stream holds, in order:

1. the anchors A, B and C, 11 bits each;
2. for each level 1 to ``L``, the winning shifts of groups 0, 1, 2 and 3, three
   bits each;
3. for each level 1 to ``L``, the codes of that level's vertices in level order,
   each in its format's width.

Values are sent least significant bit first. A level-0 block holds the anchors
alone.

The edge values that a decoder gets from the block are the decoded edge. A
stored edge writes exactly these values to its slot, with the anchors at its
corners.

Packets
-------

South packets
~~~~~~~~~~~~~

The south stream carries packets of 128-bit beats. The first beat is the
header, and the header's beat count gives the payload beats that follow.
There are two packet types, triangle (1) and configuration (2). Any other type
is skipped by its beat count and answered by an error block. The header
fields are listed in the interface document.

A triangle header is checked in this order, and the first failure gives the
error code of its error block: a level above 5 (code 2), a beat count other
than the level's payload length (code 3), an edge operation of 3 or two edges
that store or load the same slot (code 4), and a configuration that enables
neither format (code 5). An unknown type gives code 1. A packet that fails is
skipped by its beat count.

Triangle payload
~~~~~~~~~~~~~~~~

The payload is the grid slot image, two 55-bit words a beat: word ``2b`` in
bits 54 to 0 of payload beat ``b`` and word ``2b + 1`` in bits 109 to 55.
Bits 127 to 110 are ignored, as is the upper word of the last beat when the
word count is odd. A word holds five values, value ``v`` in bits
``11v + 10`` to ``11v``.

The words of a level-``L`` triangle are laid out as follows, each region
starting on a word boundary and padded with zeros:

1. edge 0, edge 1 and edge 2, each as ``2^L + 1`` values by rising edge index,
   in ``E = ceil((2^L + 1) / 5)`` words;
2. the interior vertices of level 2, then level 3, 4 and 5 as far as ``L``,
   each level in row-major order.

==============  ====  ====  ====  ====  ====  ====
level           0     1     2     3     4     5
==============  ====  ====  ====  ====  ====  ====
edge words E    1     1     1     2     4     7
interior words  0     0     1     5     22    94
total words     3     3     4     11    34    115
payload beats   2     2     2     6     17    58
==============  ====  ====  ====  ====  ====  ====

The interior takes 1, 4, 17 and 72 words at levels 2 to 5. This layout puts
the targets in the order that the passes and the drain read them, and gives
each edge whole words, so that a loaded edge replaces words without a
read-modify-write.

Configuration
~~~~~~~~~~~~~

A configuration packet sets the error bound (24 bits, unsigned) and the format
enables (D, W). It applies to every triangle whose header follows it in the
stream. Triangles ahead of it keep the configuration in force when their
headers passed, even while they are still in the lanes. Its payload beats, if
any, are skipped. It gives no output block. After reset the bound is 0 and
both formats are enabled.

North blocks
~~~~~~~~~~~~

Every triangle packet gives exactly one block: an encoded block, or an error
block when it was skipped. Every packet of unknown type gives an error block.
A block is a 256-bit header word followed by its data words, and each word
leaves as two beats, bits 127 to 0 first. An error block has no data words.
Blocks leave in completion order, tagged with their packet's tag, so the order
on the north port is free. A block's beats are never interleaved with
another's.

Edge slots
----------

The edge table holds 128 slots. A slot holds one decoded edge, 33 values by
slot index plus the level of the triangle that stored it. A triangle header
names, for each edge, no operation, a store to a slot or a load from a slot,
with a 7-bit slot number and a reverse bit. Edge index ``m`` of a level-``L``
triangle maps to slot index ``m``, or to ``2^L - m`` when the reverse bit is
set, for stores and loads alike. Two triangles that share an edge traverse it
in opposite directions, so one of them normally sets the reverse bit.

A slot is stored and loaded in turn in stream order. The dispatch keeps a
full bit for each slot, and handles each triangle's loads before its stores,
each in edge order:

- a store sets the bit;
- a load that finds the bit set clears it and takes the value of the last
  store dispatched ahead of it to that slot;
- a load that finds the bit clear is unmatched: its edge is encoded from the
  triangle's own targets and the header marks it so;
- a skipped triangle clears the bit of every slot that it names for a store,
  so a later load of that slot is unmatched; its loads have no effect.

A loaded value whose stored level differs from the loading triangle's level is
not used either: the edge is marked unmatched and is encoded unlocked.

Every outcome thus follows from stream order alone, and the reference model
computes it so. Timing only decides when a lane may go on:

- a load waits until the store that it takes has been written;
- a store's write waits until every earlier store to that slot has been
  written and every load dispatched ahead of it from that slot is done.

Every wait therefore points at an earlier triangle in stream order, and the
earliest triangle in flight waits on nothing. A lane asks for the packer only
once each slot that it stores is free to be written, so a drain that holds the
packer never waits on the edge-slot order. The throughput figure holds for
streams in which a slot is loaded at least ``LANES + 1`` triangles after it
was stored.

Reset and modes
---------------

``rst_n`` is synchronous and active low. It is registered at the west edge and
then pipelined in two more stages to the units, so that each unit is reset
three cycles after the pin. Every flop has a synchronous reset or none, and
SRAM contents are never relied on after reset.

The minimum reset is ``rst_n`` low at four consecutive rising edges. That
covers the three-stage reset pipeline and one cycle in which every unit,
including both skid buffers, is held in reset. No transfer takes place at an
edge at which ``rst_n`` is low: the south capture drops such a beat and the
north outputs do not advance. ``s_ready`` and ``n_valid`` are low from the
first edge after ``rst_n`` is sampled low until the units have left reset.
A beat can first transfer at the fourth edge after the first edge that
samples ``rst_n`` high, and ``s_ready`` is high for that edge. A sender may
hold ``s_valid`` high through reset and will see ``s_ready`` rise when the
block can take the beat. Triangles in flight at a reset are lost, and the
configuration returns to its reset values.

There are two modes. In mode func, ``test_mode`` and ``scan_en`` are 0 and
``clk`` runs at 0.952 ns. In mode shift, ``test_mode`` and ``scan_en`` are 1
and ``clk`` runs at 10 ns. Test mode opens every clock gate and holds every
SRAM's chip enable off. The 16 scan chains run from ``scan_in[15:0]`` to
``scan_out[15:0]``, which the RTL drives low until the chains are stitched.
A minimum reset must come between mode shift and traffic in mode func.

Units
-----

=================  ==================  ==================================================
unit               module              job
=================  ==================  ==================================================
ingest             dme_ingest          south capture flops, 2-entry skid buffer, packet
                                       decode and checks, configuration registers
dispatch           dme_dispatch        lane choice, registered broadcast bus, edge-slot
                                       full bits and counts
encode lanes       dme_lane            grid buffer, two candidate stores, 8 quantizers,
                                       64 error sums, winner select, drain
edge table         dme_edge_table      two banks, request arbiter, registered return bus
bit packer         dme_packer          lane and error arbiter, block assembly, output
                                       buffer, north skid buffer
=================  ==================  ==================================================

The top, ``parowan_dme``, has the parameter ``LANES`` (3 to 8). SRAMs and clock
gates sit behind the wrappers ``dme_sram_grid``, ``dme_sram_candidate``,
``dme_sram_edge``, ``dme_sram_output`` and ``dme_clock_gate``.

Ingest
~~~~~~

The south port's data and valid go straight into capture flops, and
``s_ready`` comes straight from a flop. Behind the capture flops a 2-entry skid
buffer absorbs the cycle that ``s_ready`` takes to fall. The decoder checks
each header, updates the configuration registers, and passes on each triangle
with its configuration snapshot, or a skip record for a packet that fails, in
stream order.

Dispatch
~~~~~~~~

The dispatch gives each triangle to a free lane, which is one that holds at
most one triangle and has written all of that triangle's payload. It takes
the lowest-numbered idle lane (one that holds no triangle), or else the
lowest-numbered free lane whose triangle is in the passes of its last level,
or else the lowest-numbered free lane. It applies the edge-slot rules at that
moment. For every slot it
keeps the full bit, the count of stores dispatched but not yet written and
the count of loads dispatched but not yet done (4 bits each). The triangle's
descriptor carries, for each edge, the counts that its wait needs:

- for a load of a full slot, the stores of that slot still unwritten;
- for a store, the earlier stores of that slot still unwritten and the loads
  of that slot still not done.

The lane counts these down on the edge table's write and load events. The
descriptor and the payload beats go out on one registered broadcast bus. A
skip record is turned into an error request to the packer.

Encode lane
~~~~~~~~~~~

A lane holds two triangles: the one being encoded and the next, whose payload
and loaded edges are written into the other half of the grid buffer
meanwhile.

- The grid buffer (256 x 64) holds two grid slots of 128 words in the payload
  layout.
- The two candidate stores (128 x 64, one read and one write port with a bit
  mask), one per format, hold a value for every vertex at the vertex's grid
  address: its prediction, then its reconstruction. From word 115 on they hold
  the codes of levels 1 to ``L - 1`` as the packed bit stream, 441 bits for D
  (7 words) and 765 bits for W (12 words) at level 5.

Each level is encoded in two passes over its vertices in level order, one
vertex a cycle. Fetch takes the target from the grid buffer through a small
prefetch FIFO and the endpoints from a line buffer per format, which is
filled from the candidate stores one lattice row at a time. Predict, quantize (2 formats x 4 shifts),
error and accumulate follow. Pass A tries shifts 0 to 3 and pass B shifts 4 to
7, and pass B also writes each prediction into its format's store. Pass A's
sums are final during pass B, so its best shift of each group is found then,
over several cycles. The winner select then takes exactly one cycle and
compares five candidates of each group (pass A's best and pass B's four)
pairwise in parallel, ten comparators a group.

A level-``l`` vertex is committed when it is first read as an endpoint in
pass A of level ``l + 1``: the fill reads its stored prediction and its
target, applies the group's winning shift, writes the reconstruction in place
of the prediction and appends the code to the code area. Level order makes
the first reads, and so the codes, come in level order. The level turnaround,
from the last vertex of pass B entering the lane to the first prediction of
the next level, is at most 8 cycles, because the first rows are fetched at the
end of pass B and only the select and the commit arithmetic wait.

Vertices of the triangle's last level are never endpoints. The drain reads the
code area and then the last level's words (five vertices a word), makes those
codes from the stored predictions and targets, computes the decoded values of
stored edges and writes them to the edge table. The winning shifts, the kept
format and the corners are copied at the format decision. The lane's next
triangle starts its passes only once the drain has read its last word, so
nothing that the drain reads can be overwritten. The drain's decoded edges
go through spare words of the format that is not sent, so that two stored
edges never hold the drain back while the edge table is busy.

Array reads at the index bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fifteen reads in the lane take an index whose type reaches past the end of
the array, and synthesis warns of each. Simulation gives x past the end and
the netlist any value, so the index must lie in range in every cycle in which
the read's value is used. In other cycles it may not, and the value is then
dropped. For example, at a corner of an edge the first endpoint's line-buffer
position is 31, but the pass takes the anchor there instead.

===  ========================  =================================  ==============================  ==================================================
no.  read                      array and index                    value used when                 index in range because
===  ========================  =================================  ==============================  ==================================================
1    dme_lane_pass.sv:410      ``fifo_head``, 11 ``c_lane``       ``issue``                       ``c_lane`` is an edge position mod 5 or the
                                                                                                  interior lane count, which wraps after 4
2    dme_lane_pass.sv:725      ``zero_error``, ``select_group``   ``select_valid`` and            the statement leaves out group 3, the interior
                                                                  ``select_group != 3``
3    dme_lane_fill.sv:155      ``pointer_word``, levels 2 to 4,   ``running`` and an interior     the fill walks lattice levels 1 to 4, and an
                               ``w_point_level``                  point (``w_interior``)          interior point lies on level 2 at least and on
                                                                                                  the lattice's level at most
4    dme_lane_fill.sv:156      ``pointer_lane``, as read 3        as read 3                       as read 3
5    dme_lane_fill.sv:420      ``c1_grid``, 11 ``c1_lane``        ``c1_valid`` and ``c1_commit``  ``c1_lane`` is a position mod 5 or a pointer lane,
                                                                                                  which wraps after 4
6    dme_lane_fill.sv:427      ``c1_store``, 11 ``c1_lane``       ``c1_valid``, read from the     as read 5
                                                                  store (``c1_source`` 0)
7    dme_lane_fill.sv:431      ``winners``, levels 1 to 5,        ``c1_valid`` and ``c1_commit``  ``c1_level`` is the lattice level, 1 to 4
                               ``c1_level``
8    dme_lane_fill.sv:516      ``line``, ``read_slot_first``      ``issue`` at level 2 or more,   the slot is a count mod 3, and a row holds at most
                               and ``read_position_first``        first endpoint not a corner     16 values
9    dme_lane_drain.sv:253     ``shifts``, levels 1 to 5,         ``advance`` with a word item    the drained level is 0 to 5, and level 0 takes
                               ``level``                          in stage 3, level not 0         shift 0 in the same statement
10   dme_lane_drain.sv:426     ``stored``, ``d4_edge``            ``d4_valid``, a word item and   the statement leaves out the interior
                                                                  ``d4_edge != 3``
11   dme_lane_edges.sv:250     ``stage_image``, 128               ``stage_state`` SEND            ``send_word`` counts 0 to 2, and the state leaves
                               ``send_word``                                                      SEND after word 2
12   dme_lane_edges.sv:164     ``store_reverse``,                 ``stage_write``                 the read-back takes its edge from stored edges 0
                               ``stage_edge``                                                     to 2
13   dme_lane_edges.sv:196     ``store_slot``, ``stage_edge``     ``stage_write`` in state FREE   as read 12
14   dme_pkg.sv:137, called    ``words`` of ``slot_words``,       a payload beat taken with       a context holds only a triangle that the ingest
     at dme_lane.sv:172        the context's level                ``bus_last``, or a payload      passed, and the ingest refuses levels 6 and 7
                                                                  word written
15   dme_lane.sv:749           ``ctx_desc`` edges, ``load_edge``  ``load_active``                 the load search runs over edges 0 to 2
===  ========================  =================================  ==============================  ==================================================

Checkers bound in the lanes assert each row in every run of the bench and
count the cycles in which each value is used. Every count must be above zero
in the workload cases.

Edge table
~~~~~~~~~~

Slot ``n`` lives in bank ``n mod 2`` at words ``3 (n / 2)`` to
``3 (n / 2) + 2`` (384 of 512 words in use). A slot's 384 bits hold value
``m`` in bits ``11m + 10`` to ``11m`` and the level in bits 365 to 363. The
arbiter grants one lane request at a time, rotating. A load streams the three
words to the lane on the registered return bus, and a store takes three words
from the lane. The table broadcasts a write event when a store's last word is
written and a load event when a load's last word has been read.

Bit packer
~~~~~~~~~~

The packer grants a requesting lane, or a pending error request, in rotating
order when the output buffer has room for the whole block. The granted lane
sends the header fields and then its bit stream in chunks of up to 64 bits,
which the packer assembles into 256-bit words. The output buffer (64 x 256) is
a FIFO of words, 5 per level-5 D block and 9 per level-5 W block including the
header, so it holds 7 W blocks. The north skid buffer sends each word as two
beats.

Lane pipeline and budget
------------------------

A level-5 triangle in one lane, with the drain in series:

==============================================  ======
step                                            cycles
==============================================  ======
anchors and set-up                              8
passes A and B, 2 x 558 vertices                1116
pass A to B gaps, 5 x 4                         20
level turnarounds, 4 x 8                        32
format decision                                 2
drain: 19 code-area words, 93 level-5 words     112
total, against 1,300                            1290
==============================================  ======

The drain reads the D and W code areas (7 and 12 words) and the 21 edge words
and 72 level-5 interior words, and the packer takes at most one 64-bit chunk a
cycle. The lane period is then at most 1,290 cycles plus the dispatch
hand-over, against the 1,300 that the requirements allow a lane.

The block has three lanes (``LANES = 3``, set by the trial synthesis), so the
throughput target is one level-5 block every 1,300 / 3 = 433 cycles. The
sustained workload of the testbench measures 422.1 cycles a level-5 block,
averaged over whole rounds of the three lanes, which makes the lane period
about 3 x 422 = 1,266 cycles, within the 1,290 of the table.

The south port needs 59 beats a triangle, and an idle lane takes a beat every
two cycles (two grid words), so a triangle sent to an idle lane holds the bus
for about 118 cycles. At three lanes that is 118 of every 422 cycles, or 28%,
which leaves the neighbor's stalls and the configuration packets plenty of
room.

A lane that is encoding writes payload words only in the cycles that its grid
port has free. The passes of the lower levels use the port in half to three
quarters of their cycles and the drain in all of them, but the passes of the
last level use it in about one cycle of four. A level-5 triangle sent to a lane
in the passes of its last level therefore holds the bus for about 150 cycles,
and one sent to a lane in its lower levels or its drain for 190 to 240. This
is why the dispatch prefers a lane in that phase. Above five lanes the bus is
the limit: at eight lanes the target is 1,300 / 8 = 162.5 cycles a block, the
lanes themselves give one every 1,269 / 8 = 159 cycles, and the bus must carry
a triangle in about 160. The sustained runs at three and eight lanes (``make
bench-lanes``) measure 421.9 and 160.7 cycles a block (run record 053).

The grid buffer port serves pass target reads (up to 113 a pass at level 5),
commit target reads, drain reads and ingest writes (115 a triangle). Pass reads
come first, because no pass may stall on the port, and ingest writes fill the
rest.

The lane comes in under this budget, and the testbench holds it to the
measured figures. It counts a triangle from the cycle in which the lane
starts it (``triangle_start``) to the cycle in which its drain ends
(``drain_done``), as the difference of the two cycle numbers. It leaves out
the cycles in which the lane waits for another unit: a format decision held
for the previous triangle's drain, a packer request held for the edge-slot
order, each cycle after the first in which the request waits for the packer's
grant, and each drain cycle in which the packer does not take a chunk. Every
level-5 triangle in every run of the bench then takes exactly these figures,
which the workload run measured (run record 015), and a level-5 triangle that
takes more fails the run:

========================================  ======  ======
part                                      D kept  W kept
========================================  ======  ======
start to the end of the passes            1,155   1,155
end of the passes to the packer's grant   2       2
drain, from the grant                     107     112
total                                     1,264   1,269
========================================  ======  ======

Of the 1,155 cycles of the passes, 4 come before the first vertex, 1,116 issue
a vertex, 5 are level turnarounds in all, 24 hold a vertex whose endpoints are
not yet in the line buffer, and 6 follow the last vertex. Pass B follows
pass A with no gap. The drain reads only the kept format's code area, so a D
block drains 5 cycles sooner than a W block.

At the ports, a level-5 triangle that starts an idle lane, with the packer free
when it asks and ``n_ready`` high, sends its first north beat at most
12 + 1,157 + 5 = 1,174 cycles after its last south beat is taken, and any wait
only adds to that. When that beat is taken, eight grid words are still queued
ahead of its own two and the grid buffer takes one a cycle, so its last word
is written 10 cycles later and the lane starts 2 cycles after that. After the
1,155 + 2 cycles to the grant, the header word takes 5 more through the output
buffer, its prefetch and the north beat register.

Memories
--------

=================  ==================  ========  ======================================  ===================
instance           macro               count     role                                    use
=================  ==================  ========  ======================================  ===================
grid buffer        fakeram_256x64      LANES     targets of two triangles                2 x 115 of 256
candidate store    fakeregfile_128x64  2 LANES   values and codes, D and W               122 (D), 127 (W)
edge table         fakeram_256x128     2         128 slots of 3 words                    384 of 512
output buffer      fakeram7_64x256     1         FIFO of 256-bit words                   7 W blocks
=================  ==================  ========  ======================================  ===================

At six lanes that is 21 SRAMs, and at the three lanes built 12. The W store is full to within one word, so the
9 spare bits of each value word are the reserve if the layout ever grows. All
four macros have typical-only Liberty, so every SRAM timing figure is an
estimate and carries a 10% derate. The project has its own simulation model
of each macro in ``sram/``, because the shipped models are missing, have the
wrong ports or OR each write into the old word.

Interface timing
----------------

====================  ==========================  ==============================
interface             budget (func)               budget (shift)
====================  ==========================  ==============================
south, ``s_*``        620 ps input and output     65% of 10 ns
north, ``n_*``        430 ps input and output     45%
west, ``rst_n``,      475 ps                      50%
``test_mode``,
``scan_*``
====================  ==========================  ==============================

Budgets count from the mean clock arrival at the registers. The south side
leaves 952 - 620 - 30 = 302 ps for the capture flop's setup and the wire from
the pin, and the same for ``s_ready``'s clock-to-output and wire, so the
capture flops sit within a few microns of their pins and ``s_ready`` has only
a buffer after its flop. The north side leaves 492 ps each way. Uncertainty
is 30 ps for setup and 8 ps for hold at every corner, with 5% derates on cells
and nets.

Revision A also comes in a 1.15 GHz grade, for the builder's faster part.
Its period is 869 ps at SS, and the neighbors keep their shares of it:

====================  ==========================  ==============================
interface             budget (func), 1.15 GHz     budget (shift)
====================  ==========================  ==============================
south, ``s_*``        565 ps input and output     65% of 10 ns
north, ``n_*``        393 ps input and output     45%
west, ``rst_n``,      434 ps                      50%
``test_mode``,
``scan_*``
====================  ==========================  ==============================

The south side then leaves 869 - 565 - 30 = 274 ps inside the block, and
the north side 446 ps. The grade has revision A's RTL, outline, pins, macro
places and cycle behavior. Only the cells differ: paths that miss 869 ps in
LVT get SLVT cells, at most a quarter of all cells, and the clock gates stay
LVT. The insertion delay limit is 380 ps, as for revision A.

Clocking
--------

``clk`` enters on the west edge. The tree is built from clock buffers on M5
wires, and the insertion delay at SS is at most 380 ps to match the neighbors
that share the south budget. Each column of SRAMs gets a branch of its own,
tapped from the register tree where it runs early enough, so that the SRAMs
are clocked about 30 ps before the registers' mean. Each lane and the packer
have a clock gate (``dme_clock_gate``, an ICG cell whose test enable is
``test_mode``), and synthesis adds gates for enabled register groups.

Every SRAM port has a gate of its own in its wrapper, enabled by the port's
chip, read or write enable, because the macros draw their clock-pin energy
on every edge whether or not they are enabled. A candidate store has a gate
for each of its two ports and a single-port SRAM has one, so there are
5 x LANES + 3 SRAM gates (18 at three lanes). Each gate stands in its SRAM's
branch, with a buffer after it that drives the macro pin.

A lane's gate enable is high in reset, in a cycle in which the bus carries a
beat for the lane, and while the lane holds a triangle in either grid slot,
has a payload word waiting in its beat FIFO, reads back or stages a stored
edge, or runs a drain, and in the cycle after any of these. In every other
cycle the lane is idle. In mode func a gated clock has no rising edge at the
end of a cycle in which its enable is low, and the testbench checks this at
every clock gate cell, the packer's included.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider east to west. Data flows north: the
ingest band along the south edge, the lane strips, and the packer band along
the north edge. The edge table's two banks sit side by side in a centre column
between lanes 2 and 3, because the table serves every lane, with the output
buffer beside them. Each lane strip holds its grid buffer and two candidate
stores stacked in a column (42 + 33.6 + 33.6 = 109.2 um), pins facing the
lane's logic. Lanes west of the centre use MY and lanes east of it R0, so the
macro columns sit at the strip edges and no channel lies between two facing
pin edges. Macros stay in R0 and MY because their pins are on M4 along one
side. Global placement starts with each lane's registers held to its strip,
so that no lane's logic stands on both sides of another lane's column, where
its wires would have to cross the SRAMs on M6. The lanes' edge staging
registers, which feed the banks' write select in the channel between the
banks, are held in a band just above the banks during the timing-driven
placement. Placed south of the output buffer instead, their write data ran
west past the south end of the east bank beside the return bus, and the
global route overflowed there.

Utilization is the standard-cell area (taps, buffers and clock cells
included, fill and decap excluded) over the core area less the macro area.
Revision B cedes the north 10% of the height at 63% utilization, so the
outline is chosen for about 52% in revision A, and every macro lies inside
revision B's core from the start. South pins (``s_*``) sit on the south edge,
north pins (``n_*``) on the north edge, and ``clk``, ``rst_n``, ``test_mode``
and ``scan_*`` on the southern 90% of the west edge. The east edge has no
pins. Signals route on M1 to M7, and M8 and M9 carry the power grid, with vias
down to the M1 rails and to the macros' M4 pins. Static IR drop is at most 2%
per rail, with 2 mW for each SRAM.

Power grid
----------

The M1 and M2 rails of the cell rows are fed from a mesh of M8 and M9 straps.
M9 carries 1.0 um straps, VDD and VSS in turn every 2 um, and M8 carries
0.36 um straps every 1.62 um for each net. Each crossing of an M9 strap with
a rail of its net has a via stack of two cut columns down to M2, and each
crossing with an SRAM's M4 supply pin has one of six columns. All cuts are at
a pitch of 0.114 um, which V8 needs.

The SRAMs set the M9 pitch. At sign-off each fakeregfile draws its Liberty
power of about 5.8 mW plus the 2 mW that the requirements assume, some 11 mA
at 0.7 V in a column 8.36 um wide and 34 um tall. A single 1.0 um strap (0.4
ohm a square) that carried half of that current from the middle of the SRAM to
its end would lose about 0.4 x 17 x 5.5 / 2 = 19 mV, more than the 14 mV that
2% allows. So every fakeregfile column gets two straps of each net. At 1.0 um
wide the straps need 1.0 um of space, which puts them 2 um apart, and the
offset of 0.84 um from the core edge gives all three fakeregfile columns two
of each. The rail stacks are 0.13 to 0.15 um wide, one in every 2 um of each
row, so they take about 7% of the tracks on M3, M5 and M7.

M8 runs along the rails, so its straps cannot reach them with vias of their
own. Each M8 strap lies over every third rail of its net, narrow enough to
clear the other net's stacks on the neighbouring rails by 0.07 um. It joins
M9 at every crossing through the stack of the rail under it, and carries
current sideways between the M9 straps. Over the SRAMs there are no rails, so
a strap stops 0.1 um short of each pin stack that it would not cover whole,
and its pieces there get M8 to M9 vias of their own.

The block is fed from C4 bumps on M9. The bumps stand in columns 50 um apart
from x = 10 um, and VDD and VSS alternate every 25 um along each column from
y = 9.375 um. Each net thus has a bump every 50 um in both directions, and a
column stands over each column of SRAMs. A bump is a 16 um pad, which
sign-off sees as three points along each M9 strap of its net that lies under
the pad. A bump whose centre lies on the block feeds it even where its pad
reaches past the edge, as it would in the chip's bump array. The flow's last step makes the same estimate at the slow corner.

Sizes
-----

The macro area at six lanes is 6 x 687.97 + 12 x 275.19 + 2 x 1375.94 +
1517.41 = 11,699 um2 by Liberty (11,949 um2 by LEF outline). The estimate is about
10,000 cells a lane and 8,000 in the shared units, so 70,000 to 80,000 at six
lanes before layout adds its buffers. Trial synthesis counts them, and
``LANES`` is then set to come nearest 80,000, which moves the throughput
target to 1,300 / ``LANES`` cycles.

Trial synthesis gave 171,634 cells at six lanes, about 26,000 of them in each
lane, so ``LANES`` is 3 (93,373 cells at synthesis, 433 cycles a level-5
block). The three lanes keep the six-lane floorplan's order, with the centre
column between lanes 0 and 1. Their macros take 3 x 702.24 + 6 x 280.90 +
2 x 1404.48 + 1556.10 = 8,157 um2 by LEF outline.

The outline was fixed at RTL freeze from the routed layout at the interim
outline, which had a standard-cell area ``A`` of 18,116 um2. With the core
margin of 2.16 um, revision B's core is (W - 4.32) by (0.9 H - 4.32) um, and
``A / (core - 8,157) = 0.63`` with W = 1.6 H gives H = 164.0 um. Snapped to
the placement grid (0.054 um sites, 0.27 um rows), with revision B's core
taking the whole rows below 90% of the height, the outline is:

==================  ====================  ====================
figure              revision A            revision B
==================  ====================  ====================
die                 262.656 x 164.160 um  262.656 x 147.690 um
die area            43,117.6 um2          38,791.7 um2
utilization         54.7%                 62.7%
==================  ====================  ====================

Revision A comes out above the 52% that a tenth of the height alone would
suggest, because the macro area stays the same in both revisions.

Revision B is an ECO of revision A's routed layout. The lane columns were
centred between the south edge and revision B's north edge from the start.
The centre column was not, so revision B moves the edge banks and the output
buffer down by 12.96 um (six macro rows). That widens the band above them,
where the packer's staging registers, the lanes' edge staging registers and
the north bus run, from 14 um to 27.0 um, and leaves 32.4 um below them for
the south port's logic. Lane 2's drain reads its own stores and feeds the
packer and the edge staging, so it stands beside lane 1's north store, and
in revision A its wires cross lane 1's column in the 22.6 um band above it.
The cut leaves that band 6.1 um deep, so revision B moves lane 1's column
down by 12.96 um as well, which makes the band 19.0 um deep and leaves
2.16 um below lane 1's grid buffer. During revision B's global placement a
soft blockage keeps cells out of the east bank's south-east corner, where
the return bus to the lanes' load registers turns east and lane 0's load
logic had crowded.

Spare cells
-----------

Every base layout (revisions A and B and the 1.15 GHz grade) holds spare
cells, so that a later change of function can be made in metal alone. A set
holds one cell of each kind that a small fix needs, with its own two tie
cells:

=====  ===================  ===========  ==========================================
kind   cell                 area (um2)   inputs tied to
=====  ===================  ===========  ==========================================
nand2  NAND2x1              0.0875       TIELO
nor2   NOR2x1               0.0875       TIEHI
inv    INVx1                0.0437       TIELO
buf    BUFx2                0.0729       TIELO
aoi21  AOI21x1              0.1166       TIELO
oai21  OAI21x1              0.1166       TIEHI
xor2   XOR2x1               0.1750       TIELO
flop   SDFHx1               0.3645       D to TIELO; clock, scan enable and chain
tielo  TIELOx1              0.0437
tiehi  TIEHIx1              0.0437
set                         1.1517
=====  ===================  ===========  ==========================================

Gate outputs are left open, and the gates and their tie cells are kept from
every repair and from removal. The flop is the design's own scan register,
an ordinary sink of ``clk`` with SE on ``scan_en``, stitched into a chain like
every other flop, so a fix that uses it needs no clock or scan change. It is
not kept from repair, because the tree builder refuses a kept sink, and
repair may size it. Holding both ties in every set lets a fix give an unused
input of a used spare either level. A fix can also use a spare for another
function by joining its inputs: an AOI21 or OAI21 serves as a NAND2, NOR2 or
inverter, and a NAND2 or NOR2 as an inverter.

Every row site outside the macros lies within 25 um, in a straight line, of a
spare of each kind. Each set stands on two whole rows at a legal site, clear of
the tap cells, and is fixed there, so that legalization moves the logic around
it and not the set. Its cells then stand at most 1.25 um from the set's
centre, and the sets are placed so that every sampled site lies within
23.75 um of a set's centre. Sites are sampled every 2 um along every eighth
row, along the first and last rows, and at both ends of every row, where the
farthest sites lie. Revision B keeps revision A's sets in place, so revision
B's own sites are sampled too, below its core top and beside its centre
column's new places, and only sets that revision B keeps reach them.

A hexagonal cover of revision A's free core (41,292 - 8,157 = 33,135 um2) at
23.75 um would need 23 sets. The macro columns cut the core into strips 10 to
60 um wide, which a circle covers only in part, and revision B's freed and
ceded rows add sites of their own. The cover is built greedily, each set at
the candidate place that reaches the most sites still beyond reach, and a set
that later sets made redundant is dropped again. The packer's write register,
where every header field is formed, gets seven sets of its own, because a
field of a few bits takes about 25 gates and one flop a bit, with up to seven
of one kind (the AOI21s of revision A1's four-bit count), and a set holds one
of each. The control registers of the other units get no sets of their own,
because the cover reaches each of them within 25 um and the area budget below
has no room for more.

==================================  ======  ==============
sets                                count   area (um2)
==================================  ======  ==============
packer write register               7       8.1
cover of revisions A and B          48      55.3
total                               55      63.3
==================================  ======  ==============

The spares count in the utilization. Revision A's routed cells of release
1.1 put revision B at 62.72%, which leaves 28,880 x 0.63 - 18,114 = 81 um2 for
revision B's 63%. The spares take 63 um2 of it, and the rest is all that the
layout's own variation may add before the projection of revision B on
revision A's layout goes over 63%.

The sets are placed after global placement and before scan stitching
(``flow/spares.tcl``), each at the emptiest bins near its point and at least
5 um from the global-route hot spots of release 1.2. Revision B starts from
revision A's routed database and keeps its sets in place. A set that the cut
displaces, or that one of revision B's new tap cells overlaps, goes whole to
the nearest free place of the new core. The 1.15 GHz grade places its own sets
by the same script, for its own sites alone.
