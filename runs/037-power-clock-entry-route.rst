SRAM clock gates, clock entry and global route for release 1.1
==============================================================

Run 036 split release 1.0.1's power and found half of it at the SRAM clock
pins, which the views charge on every edge whatever the enables do. This run
gates those clocks, moves ``clk`` next to the tree's root, and clears the
global-route overflow that release 1.0.1 left along lane 1's store column.
The layout figures are the layout tool's own at 8 threads, for commits
66adaa2 to c41a1d2, unless a sign-off run is named.

SRAM clock gates
----------------

Run 036's lines that decided it, for revision A:

::

    power/instances.tsv   u_edge_table.g_bank[0].u_bank.u_macro  internal 2.826e-3 W  switching 5.4e-8 W
                          g_lane[0].u_lane.g_store[0].u_store.u_macro  internal 5.654e-3 W
    activity              u_edge_table.g_bank[0].u_bank.u_macro.ce_in        duty 0.00503
                          g_lane[0].u_lane.g_store[0].u_store.u_macro.ren_in duty 0.370
                          g_lane[0].u_lane.g_store[0].u_store.u_macro.wen_in duty 0.482
                          g_lane[0].u_lane.u_grid.u_macro.ce_in              duty 0.397
                          u_packer.u_buffer.u_macro.ce_in                    duty 0.0322
    report.json           macro_power_mw 76.61 of power_mw 103.44

Each SRAM wrapper now has a ``dme_clock_gate`` in front of each macro clock
pin, enabled by that port's chip, read or write enable, with ``test_mode`` on
its test enable (commit 66adaa2). A macro does nothing on an edge without
its enable, so the function is unchanged. The tree stage takes each gate's
clock input off the tree in place of the macro pin.

The first layout showed the gate driving the 25 fF macro pin alone in over
80 ps, and the edge banks and the output buffer were clocked 35 to 40 ps
after their target of 30 ps ahead of the registers' mean. A buffer after
each gate now drives the pin, the SRAM branch is budgeted at 150 ps, and the
tree stage stops if an SRAM is clocked more than 20 ps after its target
(commit 97f8f91). In the final layouts every SRAM is clocked within 14 ps of
its target.

After the change the bench passed on the RTL, the equivalence proofs passed
for both revisions, and sign-off's function checks (run with
``--only lock,design,bench,coverage,mutants,gatesim``, which also runs the
extra bench) gave:

================================  ==============  ==============
figure                            release 1.0.1   with the gates
================================  ==============  ==============
coverage, lines / branches        98.6 / 98.8%    98.6 / 98.8%
mutants, all / control            96.7 / 90.0%    100.0 / 90.0%
clock gates checked by the bench  4               22
index reads used in the workload  15 of 15        15 of 15
lane cycles, D / W                1,264 / 1,269   1,264 / 1,269
gate-level runs                   pass            pass (24 of 24)
================================  ==============  ==============

Power by the sign-off power check (workload at TT), release 1.0.1 (runs 034
and 035) against the final layouts of this run (``--record`` runs below):

=======================  ==========  ==========  ==========  ==========
figure (mW)              A, 1.0.1    A, now      B, 1.0.1    B, now
=======================  ==========  ==========  ==========  ==========
power                    103.44      70.14       102.46      69.60
SRAMs (with 2 mW each)   76.61       43.84       76.61       43.84
clock network            11.03       10.39       10.04       9.88
sequential cells         11.88       11.87       11.87       11.85
combinational cells      3.92        4.05        3.94        4.04
leakage (in the above)   1.71        1.71        1.70        1.71
=======================  ==========  ==========  ==========  ==========

Power falls by 32.2% (A) and 32.1% (B). The 18 gates draw 0.10 mW between
them, and the rest of the SRAMs' 43.8 mW is the configured 24 mW and the
ports' clock pins in the cycles they are enabled.

The mutant check set aside 18 drawn mutants by its RAM rule (idle pins,
unused reads) and drew others in their place. The bench's rule that a gate
must be idle at some time in a workload run covers only the first eight
gates it binds to, which are now SRAM gates and lane 0's, so a stuck enable
of lane 1's or lane 2's gate is no longer caught (design review, finding G).

Other measures of run 036
-------------------------

- Leakage: standard cells leak 0.161 mW of the 1.71 mW at TT, and the SRAMs
  1.547 mW. Swapping cells to RVT could save at most about 0.15 mW (0.2%), so
  it was not done, and every cell stays LVT.
- Candidate-store reads in the fill (one 64-bit read for each 11-bit value):
  not done. The port is shared with drain and scratch reads, and the commit
  can write the word between two fill reads, so holding a word needs a write
  compare on both stores, in the lane pipeline whose turnaround is fixed.
- Clock tree: the register clock gates became ICGx3 (below). The ungated
  registers (2.2 mW) were not gated.
- Downsizing: ``repair_timing -recover_power 100`` with a 20 ps setup reserve
  at the global-route stage changed no cell (every move was taken back), so
  it was removed again.

Clock entry
-----------

Release 1.0.1 had ``clk`` in the south-west corner, 202 um of trunk from its
port buffer to a second BUFx24 at the tree's root, and 364.4 ps (A) and
349.8 ps (B) of insertion delay by the own check. The tree-stage databases
put the root at half the core's height (81.4 um in A, 73.6 um in B), inside
lane 0's first candidate store (69.12 to 103.68 um). The nearest free place
on the west edge is lane 0's channel between its grid buffer and that store,
so ``clk`` now stands there at 67.5 um, with its BUFx24 in the row beside
the pin (commit c41a1d2). A span above the column would have been 60 um away,
and a channel at the root's own height would have meant moving lane 0's
stores for at most 14 um.

The tree builder then still put its own BUFx24 at the root, which only
repeated the port buffer's drive. The tree stage removes each buffer that
the trunk drives alone, as long as the trunk still reaches its farthest load
within 200 um, and no longer runs wire repair on the trunk, which had put a
BUFx6f in front of one branch and skewed the tree by 61 ps. In revision B a
row that held the FIRM port buffer was not cut around the lowered banks
(ODB-0386), which left 8 router shorts; the cells are PLACED while the rows
are cut.

That left 338.4 ps (A). The slowest branch ran through the packer's gate and
then a gate that synthesis added, each an ICGx2 that took 35 to 50 ps to
drive its subtree's first buffers with a 77 ps edge. The register clock gates
are now swapped to a stronger drive before the tree is built:

==============================  =========  ==============  =============  ================
register clock gates            max (ps)   min to max      hold buffers   revision B at
                                                                          (A's cells)
==============================  =========  ==============  =============  ================
ICGx2                           338.4      305.0 - 338.4   4,144          62.96%
ICGx4                           315.3      262.3 - 315.3   4,928          63.19% (fails)
ICGx4, max skew 20 ps           384.4      360.0 - 384.4   4,416          not read
ICGx3 (kept)                    307.9      280.8 - 307.9   4,097          62.72%
==============================  =========  ==============  =============  ================

ICGx4 spread the arrivals, and the hold buffers that followed put revision B,
with revision A's cells, over 63%. A tighter skew bound made the builder
delay every branch. ICGx3 gave the shortest and the narrowest tree.

Global route
------------

The congestion report of release 1.0.1 put every hot edge inside lane 1's
store column (for example ``capacity:4 usage:5`` at 198.36 to 198.93 um, y
90.63 to 91.20 um). Over a macro only M6 runs horizontally, and the M9 strap
there drops a via stack on every store supply pin, which leaves 4 M6 tracks
a gcell. 184 nets had guides over the stores, 162 of them lane 2's: the
placer had split the two east lanes north and south, so lane 2's logic stood
on both sides of lane 1's column. The split moved with any small change of
the netlist; with the SRAM gates it moved the three lanes' edge staging
arrays south of the output buffer instead, and their 128-bit write data to
the banks' write select crowded the corridor under bank 1 (268 nets over the
hot edges at x 92 to 103 um, y 35 to 52 um).

``flow/global_place.tcl`` now places in two steps (commit 1cfa487). A
placement by wire length alone holds each lane's registers and clock gates
to its strip, found from the macro columns. The timing-driven placement then
starts from there without the strips, which as fences packed the other cells
to 98%, and holds the 1,089 staging registers and the gates that drive them
in a band above the two banks, sized from their area, which it frees at the
end. Revision B lowers its centre column by 12.96 um instead of 8.64, so
that the band above its banks is 27.0 um deep (8.64 gave 37 tracks over).
The lane strips spread a clock domain's context registers, and one scan
chain then crossed the die five times, so the stitching cuts a chain where
two flops of one domain lie over 50 um apart.

Figures
-------

===============================  =============  =============  =============  =============
figure                           A, 1.0.1       A, now         B, 1.0.1       B, now
===============================  =============  =============  =============  =============
tracks over the 20% reserve,     26 / 14        1 / 1          37 / 22        5 / 1
first route / after repair
over capacity                    0              0              0              0
router violations                0              0              0              0
setup at SS, flow                +22.1 ps       +20.1 ps       +17.6 ps       +22.8 ps
hold at FF, flow                 +10.3 ps       +9.1 ps        +8.7 ps        +8.6 ps
setup at SS, sign-off            +28.0 ps       +26.8 ps       +25.8 ps       +31.4 ps
hold at FF, sign-off             +9.7 ps        +8.8 ps        +9.0 ps        +8.3 ps
insertion delay, own check       364.4 ps       307.9 ps       349.8 ps       313.1 ps
utilization, own script          54.43%         54.67%         62.14%         62.44%
===============================  =============  =============  =============  =============

The sign-off figures of the new layouts come from a run with ``--only
size,placement,routing,power,slack,constrained,exceptions,clocks,electrical
--record`` on each revision.

What was not done
-----------------

The lane strips and the staging band were judged on one placement seed.
Revision B's first global route ends exactly at the 5 tracks allowed. The
fill reads, the ungated registers, RVT cells and downsizing are not done.
