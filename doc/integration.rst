Parowan-DME integration notes
=============================

Parowan-DME is a hard block on ASAP7, and the GPU places two of them, one in
each BVH builder. It ships in two revisions. Revision A is 262.656 x 164.160
um. Revision B is 262.656 x 147.690 um, because it cedes the north tenth of
the height to the cluster cache that grows in the next stepping. Each
instance has one clock (``clk``), one synchronous reset and two streams:
displacements come in on the south edge from the builder, and encoded
blocks leave on the north edge toward the cluster cache. Reset and test
pins sit on the west edge, and the east edge has no pins. Signals stay on M1
to M7 inside the block, and the supply is taken from the block's own M9
straps.

Every figure below was read from the current routed layouts or from their
hand-off views, as committed at commit 85e86a0, unless a section says
otherwise. Revisions A and A1 and the 1.15 GHz grade are the layouts of run
054 (layout scripts of commit 7bfae8b), and revision B is its layout of run
056 (scripts of commit 06299dc). Every layout has a buffer beside every pin
(run 032), gates every SRAM port's clock and brings ``clk`` in next to the
tree's root (run 037).

Hand-off views
--------------

``make handoff`` builds the views of revisions A, B and A1, each from its
routed layout into its own folder (``build/handoff/revision_a`` and so on),
and ``make handoff SPEED_GRADE=1150`` builds the grade's into
``build/grade_1150/handoff/grade_1150``. The small text views are committed
in ``views/revision_a``, ``views/revision_b``, ``views/revision_a1`` and
``views/grade_1150``, and each configuration's sign-off configuration checks
that they equal the ones just built. The large views are not committed.
Their checksums are in each folder's ``MANIFEST.sha256``, which sign-off
also compares, so a rebuilt GDS, DEF, netlist or SPEF that differs in one
byte fails the release.

============================  ======================================================
file                          content
============================  ======================================================
``parowan_dme.gds``           the final GDS, with the cells' layouts merged
``parowan_dme.def``           the routed DEF
``parowan_dme.v``             the final netlist with the 16 scan chains, without
                              fill cells and without supply pins
``parowan_dme_SS.spef``       parasitics of the routed layout for SS, and
``parowan_dme_TT.spef``       likewise for TT and FF
``parowan_dme_FF.spef``
``parowan_dme.lef``           abstract: signal pins, supply pins, obstructions
``parowan_dme_SS.lib``        timing model at SS (0.63 V, 100 C), and likewise
``parowan_dme_TT.lib``        at TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
``parowan_dme_FF.lib``
``parowan_dme_func_SS.sdc``   constraints of mode func at SS with every value
``parowan_dme_func_TT.sdc``   resolved, and likewise at TT and FF
``parowan_dme_func_FF.sdc``
``parowan_dme_shift_SS.sdc``  constraints of mode shift, likewise
``parowan_dme_shift_TT.sdc``
``parowan_dme_shift_FF.sdc``
``MANIFEST.sha256``           checksums of the GDS, DEF, netlist and SPEF files
============================  ======================================================

The kit has no layout for the four SRAM macros, so they stand in the GDS as
empty cells of their LEF names. The GDS is written without timestamps, so
the same layout always gives the same file.

The ASAP7 platform ships a single set of extraction rules, which sign-off
also uses at every corner. The three SPEF files therefore hold the same
extraction. They are given under each corner's name so that a top's scripts
can read every corner the same way.

Each timing model was written from mode func's SDC file of its corner, in a
session that had only that corner's Liberty loaded, because with several
corners loaded the fast model takes the slow delays. The models carry the
arcs of both modes: ``scan_en`` and ``test_mode`` are left free when the
models are written, which adds their own arcs and changes no other pin's.
Each model is also written under mode shift's case analysis, and an input
whose checks differ there carries those checks too, under the condition
``scan_en & test_mode`` (``scan_in[0]`` at every corner, and a few
``s_data`` pins at FF). A top that holds that case times such a pin as flat
timing does, and any other top gets the unconditional check, which is the
worse one. The writer sets port delays and loads aside. The clock port's
driving cell is also left out, so that it is not counted into the arcs.

Every arc of the models holds the block's on-chip variation: the 5% early
and late derates of the constraints (10% on the SRAMs). The writer puts them
into the setup and hold arcs of the inputs, and ``make handoff`` scales the
clock-to-output and clock tree arcs by the global derates
(``scripts/derate_timing_model.py``), since every path that ends at an
output runs through cells and nets that carry them. A top must therefore
set its own derate to one on the block's instances, for example::

    set_timing_derate -cell_delay -early 1.0 [get_cells {u_builder0 u_builder1}]
    set_timing_derate -cell_delay -late 1.0 [get_cells {u_builder0 u_builder1}]

The usual rule, a model without derates that the top derates as a whole,
can't serve here: an input's check arc holds the block's clock, which the
derates make early, and its data, which they make late, and no single factor
on the arc gives both. The derates move the inputs' setup and hold by 10 to
35 ps (the figures without derates of run 032), which such a model would
miss. A top that signs off with other derates than the block's must time
the block flat.

The SDC files are what the flow's constraints resolve to on the routed
layout, one for each mode and corner. They need no helper script and contain
no Tcl variables, only literal values in ps and fF. The port budgets keep
their reference pin, the register nearest the mean clock arrival at the
file's corner, and that pin is all that differs between the files of one
mode. Each file is written in an OpenSTA session that has only its own
corner's Liberty loaded, as the timing models are. Sign-off and the flow
pick the reference pin at each corner alone, and clock path pessimism
removal moves a port's slack with that choice. A file written with several
corners loaded would carry one pin for all of them, which can differ from
each corner's own. One such file of revision A, written with SS and FF
loaded together, read mode shift's setup at SS 2.15 ps off the flow's
constraints. A top that is timed at several corners reads each corner's file
into that corner.

The figures in the rest of this section are from the views of commit
85e86a0. The SDC files of revisions A and A1 and of the grade were written
from the layouts of run 054 with the scripts of commit 7bfae8b, and revision
B's from its layout of run 056. The rows named grade are the 1.15 GHz
grade's. The reference pins are:

========  =====  ======  ========================================================================================
revision  mode   corner  reference pin
========  =====  ======  ========================================================================================
A         func   SS      ``g_lane[0].u_lane.u_fill.pack[114]$_DFFE_PP_/CLK``
A         func   TT      ``g_lane[1].u_lane.u_pass.q_residual[20]$_DFFE_PP_/CLK``
A         func   FF      ``g_lane[0].u_lane.u_drain.d4_store[37]$_DFFE_PP_/CLK``
A         shift  SS      ``u_dispatch.u_scoreboard.pending[97]$_DFFE_PP_/CLK``
A         shift  TT      ``u_dispatch.u_scoreboard.unwritten[64]$_DFFE_PP_/CLK``
A         shift  FF      ``u_dispatch.u_scoreboard.pending[42]$_DFFE_PP_/CLK``
B         func   SS      ``g_lane[2].u_lane.drain_shifts[23]$_DFFE_PP_/CLK``
B         func   TT      ``g_lane[1].u_lane.u_pass.sum_a[241]$_DFFE_PP_/CLK``
B         func   FF      ``g_lane[0].u_lane.u_pass.g_format[1].g_shift[1].u_quantizer.high_q[8]$_DFF_P_/CLK``
B         shift  SS      ``g_lane[0].u_lane.wait_loads[16]$_DFFE_PP_/CLK``
B         shift  TT      ``u_ingest.capture_data[0]$_DFF_P_/CLK``
B         shift  FF      ``u_dispatch.u_scoreboard.full[67]$_DFFE_PP_/CLK``
A1        func   SS      ``g_lane[0].u_lane.u_edges.stage[10]$_DFFE_PP_/CLK``
A1        func   TT      ``g_lane[1].u_lane.u_drain.pk_data[63]$_DFFE_PP_/CLK``
A1        func   FF      ``g_lane[0].u_lane.u_pass.g_format[1].g_shift[1].u_quantizer.quotient_q[8]$_DFF_P_/CLK``
A1        shift  SS      ``u_dispatch.u_scoreboard.pending[97]$_DFFE_PP_/CLK``
A1        shift  TT      ``u_dispatch.u_scoreboard.pending[51]$_DFFE_PP_/CLK``
A1        shift  FF      ``u_dispatch.u_scoreboard.full[22]$_DFFE_PP_/CLK``
grade     func   SS      ``g_lane[2].u_lane.u_pass.e_vlevel[1]$_DFFE_PP_/CLK``
grade     func   TT      ``g_lane[2].u_lane.u_fill.line[656]$_DFFE_PP_/CLK``
grade     func   FF      ``g_lane[1].u_lane.u_pass.best_sum[122]$_DFFE_PP_/CLK``
grade     shift  SS      ``u_dispatch.u_scoreboard.unwritten[379]$_DFFE_PP_/CLK``
grade     shift  TT      ``g_lane[0].u_lane.payload_ctx$_DFFE_PP_/CLK``
grade     shift  FF      ``u_dispatch.u_scoreboard.pending[262]$_DFFE_PP_/CLK``
========  =====  ======  ========================================================================================

Timed flat in a top, that name takes the instance's prefix. ``make
handoff`` reads each file in a fresh OpenSTA session with the hand-off
netlist and the SPEF of its corner, and holds its worst slack to that of the
flow's own constraints at the same corner within 2 ps:

========  =====  ======  ============  ===============  ===========  ==============
revision  mode   corner  setup, flow   setup, hand-off  hold, flow   hold, hand-off
========  =====  ======  ============  ===============  ===========  ==============
A         func   SS      16.05 ps      16.05 ps         27.45 ps     27.45 ps
A         func   TT      142.56 ps     142.56 ps        16.21 ps     16.21 ps
A         func   FF      174.54 ps     174.54 ps        8.79 ps      8.79 ps
A         shift  SS      3248.48 ps    3248.48 ps       32.35 ps     32.35 ps
A         shift  TT      3315.62 ps    3315.62 ps       17.96 ps     17.96 ps
A         shift  FF      3346.93 ps    3346.93 ps       10.55 ps     10.55 ps
B         func   SS      12.77 ps      12.77 ps         27.83 ps     27.83 ps
B         func   TT      129.35 ps     129.35 ps        15.03 ps     15.03 ps
B         func   FF      165.78 ps     165.78 ps        8.79 ps      8.79 ps
B         shift  SS      3228.65 ps    3228.65 ps       28.64 ps     28.64 ps
B         shift  TT      3304.21 ps    3304.21 ps       15.03 ps     15.03 ps
B         shift  FF      3343.05 ps    3343.05 ps       9.41 ps      9.41 ps
A1        func   SS      16.06 ps      16.06 ps         27.45 ps     27.45 ps
A1        func   TT      142.15 ps     142.15 ps        16.21 ps     16.21 ps
A1        func   FF      174.58 ps     174.58 ps        8.79 ps      8.79 ps
A1        shift  SS      3248.48 ps    3248.48 ps       32.35 ps     32.35 ps
A1        shift  TT      3314.61 ps    3314.61 ps       17.96 ps     17.96 ps
A1        shift  FF      3347.66 ps    3347.66 ps       10.55 ps     10.55 ps
grade     func   SS      13.09 ps      13.09 ps         24.19 ps     24.19 ps
grade     func   TT      91.23 ps      91.23 ps         13.48 ps     13.48 ps
grade     func   FF      130.64 ps     130.64 ps        7.94 ps      7.94 ps
grade     shift  SS      3224.38 ps    3224.38 ps       28.68 ps     28.68 ps
grade     shift  TT      3292.28 ps    3292.28 ps       16.15 ps     16.15 ps
grade     shift  FF      3330.57 ps    3330.57 ps       9.90 ps      9.90 ps
========  =====  ======  ============  ===============  ===========  ==============

Each file and the flow's constraints pick the same pin, so the figures
agree. The netlist contains the tap cells (``TAPCELL_ASAP7_75t_L``), which
have no Liberty, so a timer reads them as black boxes with a warning.

Pins
----

The tables are generated from the final DEFs. Every signal pin is 0.024 um
wide and reaches 0.084 um into the block. West pins are on M4 at a pitch of
0.288 um, and south and north pins on M5 at a pitch of 0.528 um. Every
signal pin has a BUFx4 beside it inside the block (a BUFx24 for ``clk``,
and for ``scan_en`` a BUFx8 that is the root of its buffer tree), so the pin
sees one cell input or is driven from one cell output, and the wire to the
rest of the block lies behind that cell. Revision A:

.. include:: pins_revision_a.rst

Revision B:

.. include:: pins_revision_b.rst

Every pin keeps its x in revision B, and the west and south pins keep their
places too. The north pins move down with the north edge by 16.470 um and
keep their order and pitch. ``clk`` stands at 67.500 um on the west edge, in
lane 0's channel between its grid buffer and first candidate store, which is
the free place on that edge nearest the height of the tree's root. The reset
and test pins span 2.700 to 12.492 um, in the south-west corner below lane
0's SRAM column. Both places are the same in both revisions. The south
and north buses run from bit 0 in the west to bit 127 in the east, and the
valid and ready pins lie just west of their bus.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, and
the SDC files express that with their reference pin. The specification,
section Interface timing, derives what each budget leaves inside the block.

==============================  ==============  ===========  =================================
ports                           func            shift        the neighbor must
==============================  ==============  ===========  =================================
``s_data``, ``s_valid`` in      620 ps max,     65%          have the data at the pin within
                                0 ps min                     620 ps of the block's mean clock
                                                             arrival, and hold it until that
                                                             arrival
``s_ready`` out                 620 ps max,     65%          capture ``s_ready`` with 620 ps
                                0 ps min                     from the pin to its register
``n_data``, ``n_valid`` out     430 ps max,     45%          capture with 430 ps from the pin
                                0 ps min                     to its register
``n_ready`` in                  430 ps max,     45%          drive ``n_ready`` to the pin
                                0 ps min                     within 430 ps
``rst_n``, ``test_mode``,       475 ps max,     50%          drive within 475 ps
``scan_en``, ``scan_in`` in     0 ps min
``scan_out`` out                475 ps max,     50%          capture with 475 ps from the pin
                                0 ps min
==============================  ==============  ===========  =================================

The shift percentages are of the 10 ns shift period. Every input is assumed
to be driven by a BUFx4 (``clk`` by a BUFx8), and every output sees 4 fF.
The minimum delays of 0 ps mean that the block's outputs may change right at
its mean clock arrival, so the neighbor's capture registers must not need
hold time beyond that edge. The south neighbor drives ``s_data`` across the
builder with no register on the way, which is why the south budget is the
largest one. The block's insertion delay is held to 380 ps at SS to match
the neighbors that share that budget.

Clock
-----

``clk`` enters at 67.500 um on the west edge in every configuration, and a
BUFx24 beside the pin drives the tree's trunk straight to the first
branches. The latencies below were read from the routed layouts with their
parasitics, one corner per session, from the ``clk`` pin without a driving
cell, in the sessions that wrote the models of commit 85e86a0. A register's
latency is taken midway between its early and late arrival under the 5%
derates, as sign-off counts it. The last two columns are the models' clock
tree path delays, which hold the derates, for a rising clock at the
smallest input slew of their tables.

========  ======  ======================  ==============  ============  ============
revision  corner  registers (25,068),     SRAM clock      model, min    model, max
                  min / mean / max, ps    pins (12),      tree path     tree path
                                          mean
========  ======  ======================  ==============  ============  ============
A         SS      278.4 / 293.5 / 309.0   259.9 ps        225.4 ps      333.8 ps
A         TT      211.4 / 225.6 / 239.3   200.3 ps        175.0 ps      258.4 ps
A         FF      173.0 / 187.9 / 201.3   166.5 ps        145.7 ps      217.1 ps
B         SS      278.6 / 294.6 / 311.2   260.2 ps        232.9 ps      338.4 ps
B         TT      212.5 / 227.4 / 243.8   202.1 ps        182.8 ps      265.3 ps
B         FF      173.7 / 189.7 / 206.4   168.8 ps        153.6 ps      224.4 ps
A1        SS      278.4 / 293.5 / 309.1   259.9 ps        225.4 ps      333.8 ps
A1        TT      211.4 / 225.6 / 239.3   200.3 ps        175.0 ps      258.4 ps
A1        FF      173.0 / 187.9 / 201.3   166.5 ps        145.8 ps      217.1 ps
========  ======  ======================  ==============  ============  ============

The top should balance its clock to the mean register arrival of the
revision it places: about 294, 226 and 188 ps after the pin at SS, TT and
FF for revisions A and A1, and 295, 227 and 190 ps for revision B, whose
tree was rebuilt on the smaller die. At SS these are 5.2 ps (A) and 1.5 ps
(B) later than on the layouts of releases 1.1 and 1.2 (288.3 and 293.1 ps).
The SRAM clock pins sit behind a clock gate each and are clocked about
34 ps before the registers' mean at SS. With the BUFx8 driver of the
constraints, the flow's own insertion check reads at most 314.3 ps at SS
for revision A (run 054) and 316.5 ps for revision B (run 056), against the
limit of 380 ps. Revision A1 keeps revision A's cells and clock tree, and
the check was not run on it apart.

The hold margin left in the block at FF is the smaller of the hold figures
above: 8.79 ps in mode func and 10.55 ps in mode shift for revisions A and
A1, and 8.79 ps and 9.41 ps for revision B, by the flow's own parasitics.
Flat timing of a block in its top can read hold a few picoseconds worse
than the block alone, so the top should keep the skew between its port
registers and the block's mean arrival small on the north and south ports,
where that margin is spent. The timing models read every port's hold within
0.14 ps of flat timing on the better side (see Views in a top).

Supply
------

The block has one supply pair, VDD and VSS, as pins on M9 only. M9 carries
1.0 um straps that run north to south over the whole core, VDD and VSS in
turn every 2 um: 65 VDD straps centred at x = 3 + 4k um (k = 0 to 64) and
64 VSS straps at x = 5 + 4k um (k = 0 to 63). M8 straps inside the block
join them and are covered by the abstract's obstruction.

The straps are the same in both revisions and end 2.12 to 2.15 um inside
the north edge of each, at y = 162.01 um (VDD) and 162.04 um (VSS) in
revision A and 145.57 um and 145.54 um in revision B.

The block is meant to be fed from C4 bumps that land on these straps. Each
revision's sign-off configuration (table ``[power]`` of
``signoff/parowan_dme.toml`` and ``signoff/parowan_dme_revb.toml``, written
by ``scripts/bump_sources.py``) models 16 um bumps in columns at x = 10, 60,
110, 160, 210 and 260 um. Revision B loses the top VDD row, whose centre lies
above its north edge:

========  =====  ===================================  =====
revision  net    bump rows (y, um)                    bumps
========  =====  ===================================  =====
A         VDD    9.375, 59.375, 109.375, 159.375      24
A         VSS    34.375, 84.375, 134.375              18
B         VDD    9.375, 59.375, 109.375               18
B         VSS    34.375, 84.375, 134.375              18
========  =====  ===================================  =====

Each bump is given to sign-off as three points along every strap of its net
under the pad. A bump array that does not reach each strap at this density
must feed the straps through the top's own grid, and its drop then comes on
top of the block's. The limit of 2% per rail covers the block alone, so the
top's share must be budgeted apart.

The block's own drop is an estimate (see Estimates). With these bumps,
the release runs of run 057 read 0.854% on VDD and 0.871% on VSS for
revisions A and A1, 0.786% and 0.950% for revision B, and 0.774% and 0.985% for
the grade.

Keep-outs and layers
--------------------

The abstract blocks M1 to M9 over the whole outline, pins included, and
also lists the LVTN and LVTP implant layers. The top must therefore route
nothing across the block and reach every pin from outside its edge. Inside
the block, signals route on M2 to M7 (M1 holds the cell pins), the clock on
M4 to M7, the cell rails on M1 and M2 with via stacks up to M9, and the
power mesh on M8 and M9. The rows end 2.16 um inside the outline. No halo
around the block was derived for these notes, so the top's own rules for
hard blocks apply.

Scan and test
-------------

The block has full scan in 16 chains, from ``scan_in[k]`` to
``scan_out[k]``, stitched by location after the first global placement.
Chains 0, 4, 8 and 12 hold 1,566 flops and the other twelve 1,567, 25,068
in all with the spare flops (the scan stitching of run 054). The grade's
chains hold 1,566 or 1,567 flops each, 25,066 in all. Every scan flop
(SDFH) has only an inverting output, so a chain with an odd number of flops
gives ``scan_in`` inverted at ``scan_out`` after its length in cycles, and a
chain with an even number gives it upright. Revision B keeps revision A's
chains flop for flop. ``make check-scan`` and ``make check-revb-scan`` trace
and shift every chain in each revision's final netlist.

Mode shift runs ``clk`` at 10 ns with ``scan_en`` and ``test_mode`` both at
1. ``test_mode`` opens every clock gate and holds every SRAM's chip enable
off. In mode func both pins must be held at 0. Standalone OpenSTA passes no
rising edge through a clock gate whose test enable is held at 1, so in a top
that it times flat in mode shift the registers behind the block's clock
gates are untimed, while sign-off and the layout tool's timer time them. The
timing models carry those registers' arcs in both modes.

Estimates
---------

The four SRAM macros have typical-only Liberty, which the flow, sign-off
and the hand-off models use at SS, TT and FF alike with a 10% derate. Every
timing figure that passes through an SRAM, including those arcs in the
models, is therefore an estimate. The IR drop rests on the SRAMs' Liberty
power plus the 2 mW for each SRAM that the requirements assume, and is an
estimate too. Sign-off's DRC checks a fifth of the die's 10 um windows in
each run, and the draw depends on the seed and on the layout. The release
runs of run 057 drew 92 of the 459 windows of revisions A and A1 and of the
grade, and 81 of 405 windows of revision B, each with no violation. The
mapped draws of runs 040 and 045 were of older layouts. The windows that no run
has checked, among them nearly every window wholly over an SRAM, may still
hold violations.

Differences between the revisions
---------------------------------

=============================  ========================  ========================
item                           revision A                revision B
=============================  ========================  ========================
outline                        262.656 x 164.160 um      262.656 x 147.690 um
north pins                     on the north edge         on the new north edge,
                                                         16.470 um lower, same x
south and west pins            as in the tables          the same places
edge banks and output buffer   bottom at 47.52 and       12.96 um lower
                               84.24 um
lane SRAM columns              as placed                 lane 1's column 12.96 um
                                                         lower, the others in
                                                         the same places
netlist                        as routed                 the same logic, resized
                                                         and rebuffered, new tree
utilization (own script)       54.84% (run 054)          62.71% (run 056)
mean register clock latency    293.5 ps                  294.6 ps
at SS
hold margin at FF, func        8.8 ps                    8.8 ps
VDD bump rows                  4                         3
=============================  ========================  ========================

The latency and hold figures are those of the Clock and Hand-off views
sections (views of commit 85e86a0).

``doc/layout_placed.png`` and ``doc/layout_placed_revb.png`` show the two
placed layouts (``make picture`` and ``make revb-picture``).

A top that may take either revision keeps the space for revision A's
outline, and fits its clock tree to the revision it places. The mean
register latencies differ by only 1 to 2 ps, but the models' clock tree
paths differ by 5 to 8 ps.

The 1.15 GHz grade
------------------

The builder's faster part takes revision A in a 1.15 GHz grade, with its
own views in ``views/grade_1150`` (the same files as above). It has revision
A's outline, pins, macro places, supply and bumps, and the same logic: only
cells differ, since paths that missed 869 ps in LVT got SLVT cells, 8,783
in all (8.26% of its cells, run 054). A top places it exactly where it
would place revision A. Its abstract also lists the SLVTN and SLVTP
implant layers. The figures in this section are from the grade's routed
layout of run 054 and its views of commit 85e86a0.

==============================  ==============  ===========  =================================
ports                           func            shift        the neighbor must
==============================  ==============  ===========  =================================
``s_data``, ``s_valid`` in,     565 ps max,     65%          as for revision A, within 565 ps
``s_ready`` out                 0 ps min
``n_data``, ``n_valid`` out,    393 ps max,     45%          as for revision A, within 393 ps
``n_ready`` in                  0 ps min
``rst_n``, ``test_mode``,       434 ps max,     50%          as for revision A, within 434 ps
``scan_*``                      0 ps min
==============================  ==============  ===========  =================================

Its reference pins and the hand-off check of its SDC files are in the
tables of Hand-off views, under grade. Its clock:

========  ======  ======================  ==============  ============  ============
grade     corner  registers (25,066),     SRAM clock      model, min    model, max
                  min / mean / max, ps    pins (12),      tree path     tree path
                                          mean
========  ======  ======================  ==============  ============  ============
1150      SS      280.9 / 294.2 / 306.8   262.1 ps        231.9 ps      331.4 ps
1150      TT      213.1 / 226.1 / 238.6   202.6 ps        180.7 ps      257.4 ps
1150      FF      174.7 / 188.2 / 202.5   168.7 ps        149.8 ps      218.3 ps
========  ======  ======================  ==============  ============  ============

The mean register arrival is within 0.7 ps of revision A's at every corner
(294.2 against 293.5 ps at SS). A top that takes the grade balances its
clock to these figures. The flow's insertion check reads at most 312.1 ps
at SS (run 054), against the limit of 380 ps. The hold margin at FF is
7.94 ps in mode func and 9.90 ps in mode shift.

=============================  ========================  ========================
item                           revision A                1.15 GHz grade
=============================  ========================  ========================
period at SS                   952 ps                    869 ps
cells                          LVT only                  8.26% SLVT, clock gates
                                                         and hold buffers LVT
mean register clock latency    293.5 ps                  294.2 ps
at SS
hold margin at FF, func        8.8 ps                    7.9 ps
power at the bench's           73.48 mW                  78.82 mW
workload, TT
outline, pins, macros, bumps   as in the tables          the same
=============================  ========================  ========================

The power figures are those recorded from these layouts (run 055).

Revision A1
-----------

Revision A1 is revision A with the block sequence number in bits 47:44 of
every north block header, encoded and error blocks alike: the count of blocks
sent on the north port since reset, modulo 16, 0 for the first block after a
reset. A driver can find a lost or repeated block by it. Revision A sends 0
in those bits. A1 is made in metal alone on revision A's spare cells, so its
outline, pins, macro places, cells and supply are revision A's, and only the
wires of 51 nets differ (run 054). Its views are in ``views/revision_a1``,
built by the same rules from its final layout. A top that already holds
revision A takes revision A1 by its views alone. Its port budgets and clock
pin are revision A's.

Views in a top
--------------

``make check-views-in-top`` tries the views as an integrator would. It
generates a top that holds two blocks, ``u_builder0`` and ``u_builder1``,
brings every block port out as a top port with the instance name in front
(``u_builder0_s_data``), and drives both ``clk`` pins from one top port. The
top's constraints at each corner are each revision's SDC of each mode at
that corner with the port names mapped, so every top port keeps its budget,
driving cell and load, and the clock keeps its period and is propagated. The
models have no reference register, so in both tops the budgets count from
the clock port plus the mean register latency of the Clock section. Each
mode and corner is then timed in two sessions of its own, one with the
corner's timing model as the block and the top's derate set to one on the
blocks, and one flat, with the hand-off netlist and the one SPEF read under
each instance. The sessions run in the layout tool's timer. Standalone
OpenSTA gives the flat top in mode shift no clock behind the block's clock
gates, whose test enable is then held at 1, so it leaves the north outputs
untimed there.

The check fails when the worst setup or hold slack of any port, or of a
group of ports (south, north or west, inputs or outputs), differs between
the two tops by more than 2 ps, the limit of the SDC check above, and when
the model reads any port's hold more than 0.5 ps better than flat timing,
at any corner. It also holds the north outputs' clock-to-output arcs to the
order FF < TT < SS. ``make check-views-in-top-selftest`` gives it the SS
model as the FF one, a north output arc moved by 20 ps either way, an
unreadable model, a model of another cell, an SS model without its checks
under the shift case analysis, missing flat results, a constraint on an
unknown port and the SS SDC as the FF one. Each must fail, while the good FF
model passes at a tolerance of 10 ps.

A timer that reads the block's SPEF under each instance leaves the clock and
every input without their wires, because those nets are driven from the top.
The check writes them again at the top level from the same SPEF.

Revisions A, B and A1 and the grade pass in both modes at SS, TT and FF, on
the views of commit 85e86a0. Largest difference of a port's worst slack,
model minus flat, over every port and corner (a positive figure means that
the model is optimistic):

========  =====  ==================  ==================
revision  mode   setup               hold
========  =====  ==================  ==================
A         func   -0.71 to +0.41 ps   -0.23 to +0.11 ps
A         shift  -0.71 to +0.15 ps   -0.23 to +0.11 ps
B         func   -0.74 to +0.46 ps   -0.23 to +0.14 ps
B         shift  -0.74 to +0.15 ps   -0.23 to +0.14 ps
A1        func   -0.71 to +0.41 ps   -0.23 to +0.11 ps
A1        shift  -0.71 to +0.15 ps   -0.23 to +0.11 ps
grade     func   -0.69 to +0.21 ps   -0.23 to +0.09 ps
grade     shift  -0.69 to +0.15 ps   -0.23 to +0.09 ps
========  =====  ==================  ==================

In mode shift a scan flop's conditional setup arc made the models about
7 ps pessimistic at ``scan_in[0]``, until they carried that pin's checks
under the shift case analysis (commit c7337ac, see Hand-off views). It now
reads within 0.23 ps of flat timing in every configuration and corner.

Run 030 found the views of that time up to 7.1 ps apart from flat timing,
with the north outputs' hold up to 4.5 ps optimistic. The models gave a pin
one lumped load for wires of up to 15 fF behind it, 13.3 fF on ``clk``
alone, which the top's driver reads without their resistance. Since every
pin now has its buffer beside it (see Pins), the models' ``clk`` pin is
2.4 fF at SS, the BUFx24's input. A top whose own wires to the pins are
long was not tried.

On the views of commit 85e86a0 each configuration took about 20 s with
three sessions at a time, and a flat session took 7 to 11 s.

The abstract in a placed top
----------------------------

``make check-placed-top`` places two blocks of one revision side by side in
a top, each in a slot of revision A's outline with a 21.6 um channel between
them, and brings every block port out to a top pin straight across from it
(the two ``clk`` pins share one). The top is fed by a 16 um Pad strap along
each bump row of the sign-off model, and pdngen lands V9 arrays from it on
every M9 strap of its own net. On the views of commit 85e86a0, in each of
revisions A, B and A1 and the grade, the router reached all 592 block pins
from outside the blocks with no violation, and all 65 VDD and 64 VSS M9
straps of both blocks were fed. Because the obstruction covers the pins on
every layer, the router enters each pin on its own layer from outside the
edge (M4 on the west, M5 on the south and north), and the supply can be
taken only from above M9. ``make check-placed-top-selftest`` shows that the
check fails when a pin does not touch the edge or is narrower than its
layer's least width, and when the supply pins leave M9.

What was run
------------

For these notes ``make handoff-views`` was run on all four configurations
(with ``SPEED_GRADE=1150`` for the grade), and then ``make
check-views-in-top`` and ``make check-placed-top`` on all four, with the
scripts of commit 85e86a0. Both checks passed on every configuration. The
timing models of all four and every view of revision B are built by those
scripts, revision B's from its layout of run 056, and the built views equal
the ones committed at commit 85e86a0. The SDC files of revisions A and A1
and of the grade, and their checks in the tables above, are as the scripts
of commit 7bfae8b built them (run 054). The clock latencies come from the
sessions that write the models. The pin tables were generated by ``make
pin-table`` at commit 7bfae8b, and revision B's pins and abstract did not
change in run 056. The insertion check, utilization, SLVT share and power
figures are those of the runs named beside them.

The release runs of run 057 rebuilt every configuration's views from a
clean checkout and found them equal to the committed ones, and those of
revision A and the grade ran ``make check-handoff-selftest``, whose cases
all failed as expected. ``make check-views-in-top-selftest`` was run on
revision A's current views alone (commit c7337ac), and its 10 cases ended as
expected. It was not run on the views of revisions B and A1 or of the grade.
``make check-placed-top-selftest`` was not run on these views. The tops of the views checks have no cells and no wires
of their own that were timed, and the placed top was neither timed nor
checked for antennas, DRC or LVS.
