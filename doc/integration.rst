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

Every figure below was read from revision A's routed layout r024 or from
revision B's routed layout of run 025, or from their hand-off views, unless
a section says otherwise. Both layouts come from the layout scripts of
commit 2bdddd2, and revision A's is the same as that of commit 081ed7f.

Hand-off views
--------------

``make handoff`` builds the views of each revision into its own folder,
``build/handoff/revision_a`` and ``build/handoff/revision_b``, from that
revision's routed layout. The small text views are committed in
``views/revision_a`` and ``views/revision_b``, and each revision's sign-off
configuration checks that they equal the ones just built. The large views are
not committed. Their checksums are in each folder's ``MANIFEST.sha256``, which
sign-off also compares, so a rebuilt GDS, DEF, netlist or SPEF that differs
in one byte fails the release.

=========================  ======================================================
file                       content
=========================  ======================================================
``parowan_dme.gds``        the final GDS, with the cells' layouts merged
``parowan_dme.def``        the routed DEF
``parowan_dme.v``          the final netlist with the 16 scan chains, without
                           fill cells and without supply pins
``parowan_dme_SS.spef``    parasitics of the routed layout for SS, and
``parowan_dme_TT.spef``    likewise for TT and FF
``parowan_dme_FF.spef``
``parowan_dme.lef``        abstract: signal pins, supply pins, obstructions
``parowan_dme_SS.lib``     timing model at SS (0.63 V, 100 C), and likewise
``parowan_dme_TT.lib``     at TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
``parowan_dme_FF.lib``
``parowan_dme_func.sdc``   constraints of mode func with every value resolved
``parowan_dme_shift.sdc``  constraints of mode shift, likewise
``MANIFEST.sha256``        checksums of the GDS, DEF, netlist and SPEF files
=========================  ======================================================

The kit has no layout for the four SRAM macros, so they stand in the GDS as
empty cells of their LEF names. The GDS is written without timestamps, so
the same layout always gives the same file.

The ASAP7 platform ships a single set of extraction rules, which sign-off
also uses at every corner. The three SPEF files therefore hold the same
extraction. They are given under each corner's name so that a top's scripts
can read every corner the same way.

Each timing model was written in a session that had only its own corner's
Liberty loaded, because with several corners loaded the fast model takes the
slow delays. The models carry the arcs of both modes: ``scan_en`` and
``test_mode`` are left free when the models are written, which adds their
own arcs and changes no other pin's. The writer sets port delays and loads
aside, and the clock-to-output arcs hold no on-chip variation, so the top
derates them itself. The setup and hold arcs of the inputs, however, come
out with the 5% derates of the constraints already in them (see Views in a
top). The clock port's driving cell is also left out, so that it is not
counted into the arcs. With this layout tool the models came out the same
with it and without it.

The SDC files are what the flow's constraints resolve to on the routed
layout. They need no helper script and contain no Tcl variables, only
literal values in ps and fF. The port budgets keep their reference pin, a
register near the mean clock arrival at both the slow and the fast corner.
It is a different register in each revision and mode:

========  =====  ===================================================
revision  mode   reference pin
========  =====  ===================================================
A         func   ``g_lane[0].u_lane.u_fill.queue[15]$_DFFE_PP_/CLK``
A         shift  ``g_lane[2].u_lane.ctx_valid[1]$_DFFE_PP_/CLK``
B         func   ``u_ingest.capture_data[0]$_DFF_P_/CLK``
B         shift  ``u_dispatch.u_scoreboard.unwritten[99]$_DFFE_PP_/CLK``
========  =====  ===================================================

Timed flat in a top, that name takes the instance's prefix. ``make
handoff`` reads each file in a fresh OpenSTA session with the hand-off
netlist and SPEF, and holds its worst slack to that of the flow's own
constraints within 2 ps:

========  =====  ======  ============  ===============  ===========  ==============
revision  mode   corner  setup, flow   setup, hand-off  hold, flow   hold, hand-off
========  =====  ======  ============  ===============  ===========  ==============
A         func   SS      21.80 ps      21.05 ps         28.75 ps     28.75 ps
A         func   FF      150.78 ps     149.53 ps        9.54 ps      9.54 ps
A         shift  SS      3198.56 ps    3198.74 ps       30.66 ps     30.66 ps
A         shift  FF      3319.83 ps    3320.37 ps       10.52 ps     10.52 ps
B         func   SS      29.93 ps      29.93 ps         26.77 ps     26.77 ps
B         func   FF      164.51 ps     166.26 ps        9.31 ps      9.31 ps
B         shift  SS      3223.97 ps    3224.05 ps       31.91 ps     31.91 ps
B         shift  FF      3335.92 ps    3336.08 ps       10.66 ps     10.66 ps
========  =====  ======  ============  ===============  ===========  ==============

The setup differences come from the reference pin, which each one-corner
session of the flow's constraints picks afresh. The netlist contains the tap
cells (``TAPCELL_ASAP7_75t_L``), which have no Liberty, so a timer reads
them as black boxes with a warning.

Pins
----

The tables are generated from the final DEFs. Every signal pin is 0.024 um
wide and reaches 0.084 um into the block. West pins are on M4 and south and
north pins on M5, all at a pitch of 0.528 um. Revision A:

.. include:: pins_revision_a.rst

Revision B:

.. include:: pins_revision_b.rst

Every pin keeps its x in revision B, and the west and south pins keep their
places too. The north pins move down with the north edge by 16.470 um and
keep their order and pitch. The west pins span 89.0 to
107.5 um, inside the southern 90% of the edge in both revisions. The south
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

``clk`` enters at 89.004 um on the west edge in both revisions. The
latencies below were read from the routed layouts with their parasitics,
one corner per session, from the ``clk`` pin without a driving cell. A
register's latency is taken midway between its early and late arrival under
the 5% derates, as sign-off counts it. The last two columns are the models'
clock tree path delays, with no derate, for a rising clock at the smallest
input slew of their tables.

========  ======  ======================  ==============  ============  ============
revision  corner  registers (25,001),     SRAM clock      model, min    model, max
                  min / mean / max, ps    pins (12),      tree path     tree path
                                          mean
========  ======  ======================  ==============  ============  ============
A         SS      276.5 / 292.5 / 305.2   252.3 ps        227.4 ps      315.0 ps
A         TT      213.7 / 226.8 / 238.2   196.2 ps        178.2 ps      244.4 ps
A         FF      177.5 / 189.4 / 199.8   163.0 ps        149.3 ps      204.9 ps
B         SS      270.4 / 285.7 / 300.0   246.6 ps        220.1 ps      307.1 ps
B         TT      202.9 / 218.3 / 230.8   188.7 ps        170.5 ps      237.3 ps
B         FF      165.2 / 180.8 / 192.4   155.7 ps        138.4 ps      198.6 ps
========  ======  ======================  ==============  ============  ============

The top should balance its clock to the mean register arrival of the
revision it places: about 293, 227 and 189 ps after the pin at SS, TT and
FF for revision A, and 286, 218 and 181 ps for revision B, whose tree was
rebuilt on the smaller die. With the BUFx8 driver of the constraints, the
flow's own insertion check reads at most 320.3 ps at SS for revision A and
314.0 ps for revision B, against the limit of 380 ps.

The hold margin left in the block at FF is the smaller of the hold figures
above: 9.5 ps in mode func and 10.5 ps in mode shift for revision A, and
9.3 ps in mode func and 10.7 ps in mode shift for revision B, by the flow's own parasitics. Flat timing of a
block in its top can read hold a few picoseconds worse than the block
alone, so the top should keep the skew between its port registers and the
block's mean arrival small on the north and south ports, where that margin
is spent. The timing models read the north outputs' hold at FF up to 4.5 ps
(revision A) and 2.1 ps (revision B) better than flat timing (see Views in
a top), so hold at those ports should be signed off flat.

Supply
------

The block has one supply pair, VDD and VSS, as pins on M9 only. M9 carries
1.0 um straps that run north to south over the whole core, VDD and VSS in
turn every 2 um: 65 VDD straps centred at x = 3 + 4k um (k = 0 to 64) and
64 VSS straps at x = 5 + 4k um (k = 0 to 63). M8 straps inside the block join them and are covered by the
abstract's obstruction.

The straps are the same in both revisions and end 2.15 um inside the
north edge of each, at y = 161.99 um in revision A and 145.57 um in
revision B.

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

The block's own drop is an estimate (see Estimates). The whole sign-off runs
read 1.39% (9.8 mV) for revision A (run 020) and 1.32% (9.2 mV) for revision B
(run 026) with these bumps.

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
Chains 0, 2, 4, 6, 9, 11 and 13 hold 1,562 flops and the other nine 1,563,
25,001 in all. Every scan flop (SDFH) has only an inverting output, so a
chain with an odd number of flops gives ``scan_in`` inverted at
``scan_out`` after its length in cycles, and a chain with an even number
gives it upright. Revision B keeps revision A's chains flop for flop.
``make check-scan`` and ``make check-revb-scan`` trace and shift every chain
in each revision's final netlist.

Mode shift runs ``clk`` at 10 ns with ``scan_en`` and ``test_mode`` both at
1. ``test_mode`` opens every clock gate and holds every SRAM's chip enable
off. In mode func both pins must be held at 0. OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1, so in a top timed
in mode shift the registers behind the block's clock gates are untimed,
while sign-off times them.

Estimates
---------

The four SRAM macros have typical-only Liberty, which the flow, sign-off
and the hand-off models use at SS, TT and FF alike with a 10% derate. Every
timing figure that passes through an SRAM, including those arcs in the
models, is therefore an estimate. The IR drop rests on the SRAMs' Liberty
power plus the 2 mW for each SRAM that the requirements assume, and is an
estimate too. Sign-off's DRC checks a fifth of the die's windows in each
run. For revision A, four draws covered 265 of the 459 windows with no
violation (run 021). Revision B's DRC rests on the draws of its own sign-off
runs (run 026). The windows not yet checked, among them every window wholly
over an SRAM, may still hold violations.

Differences between the revisions
---------------------------------

=============================  ========================  ========================
item                           revision A                revision B
=============================  ========================  ========================
outline                        262.656 x 164.160 um      262.656 x 147.690 um
north pins                     on the north edge         on the new north edge,
                                                         16.470 um lower, same x
south and west pins            as in the tables          the same places
edge banks and output buffer   bottom at 47.52 and       8.64 um lower
                               84.24 um
lane SRAM columns              as placed                 the same places
netlist                        as routed                 the same logic, resized
                                                         and rebuffered, new tree
utilization (own script)       54.62%                    62.10%
mean register clock latency    292.5 ps                  285.7 ps
at SS
hold margin at FF, func        9.5 ps                    9.3 ps
VDD bump rows                  4                         3
=============================  ========================  ========================

``doc/layout_placed.png`` and ``doc/layout_placed_revb.png`` show the two
placed layouts (``make picture`` and ``make revb-picture``).

A top that may take either revision keeps the space for revision A's
outline, and fits its clock tree to the revision it places, since the
latencies differ by about 7 to 9 ps.

Views in a top
--------------

``make check-views-in-top`` tries the views as an integrator would. It
generates a top that holds two blocks, ``u_builder0`` and ``u_builder1``,
brings every block port out as a top port with the instance name in front
(``u_builder0_s_data``), and drives both ``clk`` pins from one top port. The
top's constraints are each revision's SDC of mode func with the port names
mapped, so every top port keeps its budget, driving cell and load, and the
clock keeps its period and is propagated. The models have no reference
register, so in both tops the budgets count from the clock port plus the
mean register latency of the Clock section. Each corner is then timed in two
OpenSTA sessions of its own, one with the corner's timing model as the block
and one flat, with the hand-off netlist and the one SPEF read under each
instance. The check fails when the worst setup or hold slack of a group of
ports (south, north or west, inputs or outputs), or of a single port,
differs between the two by more than 2 ps, the limit of the SDC check above.
It also holds the north outputs' clock-to-output arcs to the order FF < TT <
SS. ``make check-views-in-top-selftest`` gives it the SS model as the FF one,
a north output arc moved by 20 ps either way, an unreadable model, missing
flat results and a constraint on an unknown port. Each must fail, while the
good FF model passes at a tolerance of 10 ps.

Note that a timer which reads the block's SPEF under each instance leaves
the clock and every input without their wires, because those nets are
driven from the top. The check writes them again at the top level from the
same SPEF. Without them, the flat top took the clock about 40 ps early at FF.

The table gives the largest difference between the worst slacks of a group,
model minus flat, with the derates of the constraints (run 030). A positive figure
means that the model is optimistic.

========  ======  =========  ==========  ========  =========
revision  corner  setup, in  setup, out  hold, in  hold, out
========  ======  =========  ==========  ========  =========
A         SS      +5.3 ps    -7.1 ps     -6.8 ps   +5.3 ps
A         TT      +4.9 ps    -6.7 ps     -6.4 ps   +5.3 ps
A         FF      +4.0 ps    -5.6 ps     -5.3 ps   +4.3 ps
B         SS      +1.0 ps    -3.5 ps     -2.6 ps   +1.8 ps
B         TT      +1.3 ps    -2.8 ps     -2.4 ps   +1.8 ps
B         FF      +1.7 ps    -3.0 ps     -2.5 ps   +2.0 ps
========  ======  =========  ==========  ========  =========

Both revisions fail the check, and it stays listed in ``signoff/pending``.
In every group the model takes the block's clock later than flat timing
does, by about 4 to 7 ps in revision A and 1 to 3.5 ps in revision B. The
model gives the ``clk`` pin as one lumped load (17.8 fF in revision A, 11.7
fF in revision B), while flat timing has the BUFx8 of the constraints drive
the wire from the pin to the first tree buffers (13.3 and 7.2 fF). With the
clock port left without a driving cell (``VIEWS_IN_TOP_CLOCK=ideal``), the
worst slack of every south and north group comes within 1.5 ps of flat
timing in revision A and 1.8 ps in revision B. At FF the models read the
hold of the north outputs 4.5 ps (revision A) and 2.1 ps (revision B) more
optimistic than flat timing, against hold margins of 9.5 and 9.3 ps inside
the block, so a top should time hold at these ports flat. A few scan inputs
with long wires from their pins (``scan_in[4]`` in revision A,
``scan_in[10]`` in revision B) differ by up to 7 ps, and by up to 8.6 ps with
the ideal clock, because the model lumps their wires into the pin load in
the same way.

Without derates the models read the setup and hold of every input 10 to 35
ps more pessimistic than flat timing, while the outputs keep the figures
above. A top that times with other derates than those of the constraints
must therefore allow for the derates inside the models' check arcs.

A revision takes about 9 minutes on three cores, nearly all of it in the
three flat sessions, which take 8 to 9 minutes and 2.9 GB each.

What was run
------------

For these notes ``make handoff`` and ``make check-handoff-selftest`` were run
on both revisions' routed layouts, with the views, their checks and the
slack table above as results. ``make check-insertion-delay``, ``make
check-scan`` and their revision B counterparts were run on the same
layouts, and the whole sign-off runs passed (run 020 for revision A, run
026 for revision B). The clock latencies come from the sessions that write
the models. ``make check-views-in-top`` and ``make
check-views-in-top-selftest`` were run on both revisions' views, with the
results of Views in a top, and the check was run again with
``VIEWS_IN_TOP_CLOCK=ideal``. That top has no wires of its own and was timed
in mode func only. The abstract and the supply connection have not yet been
tried in a placed top.
