Spare cells in the base layouts
===============================

This run put spare cells into revisions A and B and the 1.15 GHz grade and
laid all three out again, each to GDS with 8 threads. The final layouts come
from commit 3515cb3 with the RTL and netlist of release 1.2; the plan is the
specification's section Spare cells.

What was tried
--------------

The layouts went through seven rounds, each judged on the own spare check,
the utilization of revision B and its projection on revision A's layout,
global route and the flow's timing:

- A lattice of sets with greedy additions took 54 to 60 sets; a greedy cover
  of sampled row sites alone took 49. The first sampling took every eighth
  row by its order, not its place, and so skipped whole row pieces east of
  the output buffer: the own check then read 36.6 um at (154.2, 114.9) um.
  Rows are now taken by their place.
- Sets placed where the placer left room were moved up to 2.5 um by
  legalization, and the grade's check read 25.79 um for XOR2 with a 3 um
  margin. The sets now stand on legal rows clear of the tap cells and are
  fixed there, so the margin is only the set's half width (1.25 um).
- The first ECO on revision A's spares (run 048) found the nearest sets 26
  to 43 um from the packer's write register and its setup at -144 ps, so the
  write register got four sets of its own.
- Revision B with its spares held fixed through its placement, or put back
  after it, took 1,084 to 1,121 leaf buffers in three of four layouts,
  against 615 to 720 otherwise: where the rows had room, the tree builder
  aimed at the libraries' 32.6 ps at the registers, which put revision B at
  63.36 to 63.60%. The tree now aims at 40 ps in every revision, the slew
  that the leaner trees reached.
- Revision B's sets, left to move with its placement, scattered up to 64 um
  and left its north-east corner 44 um from any spare. Revision A now samples
  revision B's sites as well, and revision B keeps the fixed sets.
- A band of at most 45% density under revision B's edge banks, where its
  global route overflowed, made the route worse (32 tracks over the reserve
  against 5) and was dropped.
- Revision A's projection of revision B read 63.01% at 61.0 um2 of spares.
  It counted revision A's tap cells in the rows that revision B cedes, which
  revision B replaces with its own (12.6 um2); without them it reads 62.96%.

Figures
-------

Flow figures of the final layouts, from the layout tool's reports and the own
checks:

====================================  ==============  ==============  ==============
figure                                revision A      revision B      1.15 GHz grade
====================================  ==============  ==============  ==============
spare sets (cells)                    53 (530)        53 (530)        50 (500)
spare area                            61.05 um2       61.05 um2       57.59 um2
largest distance to a spare, by kind  24.33-24.34 um  24.32-24.33 um  24.71-24.85 um
untied spare inputs                   0               0               0
sets moved by revision B              -               4               -
cell area / utilization               18,196.5 um2 /  18,090.3 um2 /  18,454.0 um2 /
                                      54.92%          62.64%          55.69%
revision B projected on A's layout    62.96%          -               -
setup at SS, flow                     +26.2 ps        +23.6 ps        +7.7 ps (869)
hold at FF, flow                      +8.9 ps         +8.8 ps         +8.6 ps
insertion delay, own check            314.4 ps        311.6 ps        317.4 ps
global route over the reserve,        1 / 1           4 / 3           7 / 6
first route / after repair
SLVT share                            0%              0%              5.03%
scan chains                           16, 1,565 to    16              16
                                      1,566 flops
====================================  ==============  ==============  ==============

Each kind has 53 cells in revisions A and B: NAND2x1 4.64 um2, NOR2x1 4.64,
INVx1 2.32, BUFx2 3.86, AOI21x1 6.18, OAI21x1 6.18, XOR2x1 9.27, SDFHx1
19.32, TIELOx1 2.32 and TIEHIx1 2.32. Repair sized a few spare flops to
SDFHx2, which the check counts at their own size.

Open
----

- The grade's global route ends 7 tracks over the reserve at the first route
  and 6 after repair, over the target of 5. Its hot edges run along x 158.5
  to 161 um, y 52 to 63 um, where lane 2's edge unit sends its stored edges
  west past lane 1's strip; release 1.2's grade had 3 of them there. No spare
  set stands within 10 um of them.
- Revision A's projection of revision B is 62.96%, 11 um2 under 63%. The
  hold buffers alone varied by 50 um2 between layouts of this run, so a
  later layout may need the projection looked at again.
- The grade's spares are not checked against any revision B, which it has
  none of.
- Power with the spares was not taken in this run; the record runs take it.
