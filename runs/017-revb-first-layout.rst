Revision B, first layout to global route
========================================

Revision B's first layout is an ECO on revision A's routed database of
layout r018 (commit e42389b), taken through placement, the clock tree and
global routing. The die keeps revision A's width, south edge and core
margins. Nine tenths of 164.160 um is 147.744 um, and the largest whole-row
height below it is 2 x 2.16 + 531 x 0.27 = 147.690 um, the figure that the
specification's Sizes section gives.

The stages are ``revb_floorplan.tcl``, revision A's ``power.tcl``,
``revb_place.tcl``, revision A's ``cts.tcl`` and ``global_route.tcl``, all
run in ``build/revb`` by ``make revb``. The floorplan stage removes the fill,
the signal wires of 105,253 nets and the supply grid, takes off the 5,544 tap
and endcap cells and unplaces the 11,485 cells that stood in the ceded rows.
It then sets the new die and rows, moves the 130 north pins down by 16.47 um
and inserts the taps again (5,117 cells). On the first try the floorplan
command also cut the rows under the four soft blockages at the channel
mouths, which revision A's rows run through, so the stage now takes the
blockages off and puts them back once the rows stand. Placement removes
revision A's 1,121 clock buffers, places the ceded cells among their
neighbours and spreads the whole design again from revision A's places, and
the tree is built anew with its SRAM branches.

Placement
---------

Legalising revision A's places alone, with the ceded cells pushed below the
new north edge, moved cells by 2.2 um on average and left the north band
overfull (1.0% of the die over 100% at global route). Incremental global
placement was needed, and its density target was chosen at global route:

===========================  ==================  ===========  ============
placement                    overflow, tracks    setup at GR  wire length
                             (first / repaired)  (repaired)
===========================  ==================  ===========  ============
legalisation only            234 / 372           -29.4 ps     1,171,291 um
density 0.64                 40 / 29             +7.9 ps      1,069,878 um
density 0.66                 26 / 15             +20.8 ps     1,067,247 um
density 0.66, seed 2         25 / 22             +22.8 ps     1,067,834 um
density 0.66, seed 3         35 / 24             +19.8 ps     1,061,809 um
density 0.68                 31 / 19             +19.4 ps     1,056,209 um
density 0.70                 43 / 42             +25.7 ps     1,044,505 um
density 0.70, seed 2         47 / 43             +19.3 ps     1,041,183 um
density 0.74                 55 / 51             +23.3 ps     1,021,743 um
===========================  ==================  ===========  ============

Routability-driven placement at 0.70 gave the same layout as without it. The
cells fill 64% of the free area, and a target of 0.66 spreads them nearly
evenly, which halves the overflow of 0.70 for about the same slack. That is
the setting in ``flow/settings_revb.tcl``. The congestion report of the
repaired route lists 15 single-track excesses over the 20% reserve, none over
the full capacity, mostly horizontal between lane 1's grid buffer and its
first store and under the centre column. The router put its tightest area
at (189.2, 59.3) to (191.5, 61.6) um, at 104% of what detailed routing can
fill, and none of the die over 100%.

The placed picture (``make revb-picture``) shows the cells spread evenly
over the core, the 11 um band left above the macro columns included.

Results
-------

==================================  =======================  =======================
figure                              revision A, r018 at GR   revision B at GR
==================================  =======================  =======================
die                                 262.656 x 164.160 um     262.656 x 147.690 um
utilization (own script)            54.66%                   62.82%
cell area                           18,110.7 um2             18,142.0 um2
cells (no macros)                   108,419                  108,386
setup after repair (SS)             +23.6 ps                 +20.8 ps
hold after repair (FF)              +8.3 ps                  +7.7 ps
overflow, first / repaired          15 / 6 tracks            26 / 15 tracks
wire length                         1,069,394 um             1,067,247 um
tree latency (placement estimate)   304.3 to 323.3 ps        281.7 to 305.4 ps
IR drop, the flow's own estimate    2.08% / 2.10%            2.46% / 2.16%
==================================  =======================  =======================

Setup and hold are the figures that ``global_route.tcl`` prints, the worst
over both corners, which fall at SS and FF. Timing the saved databases again
per corner gave SS setup +17.8 ps and FF hold +7.7 ps for revision B against
+23.3 and +8.3 ps for revision A. The outline alone puts revision A's final
cell area at 62.73%. The IR figures come from the final stage's estimate run
on both global-route databases. Revision B loses the VDD bump row at
y = 159.375 um, and its worst VDD point lies at (250.6, 85.6) um in lane 2.

Against revision A's final DEF, the sign-off's frozen check (``logic`` and
``pin_order``, run on the global-route DEF) passed with 6,472 cells added,
6,156 removed, 4,919 resized and 96,775 moved. The added and removed cells
are the taps, the old and new clock trees, and the repair and hold buffers.
Half the moved cells moved by more than 12.3 um (x and y added).

Checks
------

``make check-revb`` passed on the placed and the routed DEF: outline, all 130
north pins at revision A's x on the new edge, in order and equally spaced,
the south and west pins unchanged, and the 12 macros in R0 or MY inside the
core. ``make check-revb-utilization`` passed at 62.82%, within a point of 63%.
``make check-revb-selftest`` made nine bad inputs from the placed DEF (a north
pin one track off, two north pins swapped, a south and a west pin one track
off, a macro in R180, a widened die, a utilization off target and two cut-off
DEFs), and each check failed on every one. ``scripts/bump_sources.py --def``
gave revision A's 462 feed points exactly from its final DEF, and writes 198
for each net of revision B into ``signoff/parowan_dme_revb.toml``.

``signoff run signoff/parowan_dme_revb.toml --early build/revb/detail_place.def``
ended ``SIGNOFF PARTIAL``: placement (taps), sdc, constrained and exceptions
passed in 165 s, and lock was not applicable outside the project's folder.

Each stage took, at four threads: floorplan 1.4 s, power grid 6.4 s,
placement 13.9 s, clock tree 19.9 s and global route 14.2 s.

Not done
--------

Detailed routing, the ECO round, the final stage, the GDS and revision B's
sign-off are not run. The equivalence proof, the scan-chain check, the
insertion delay from parasitics and the routed-layer check have not been
run on revision B. The floorplan check of revision A does not apply as it
stands (its aspect ratio and utilization window are revision A's), so keep-outs
and chain lengths are unchecked in revision B. The chains keep revision A's
stitch order. The flow's IR estimate rose by 0.38 points on VDD, and sign-off
has not measured revision B's drop. The copied revision A build holds stamps
of the folder it was built in, so these stages ran as
``make -o build/flow/final.odb revb``.

On revision A's layout r024
---------------------------

The same stages were run again on layout r024 (commit 081ed7f), which has
the lane channels, the wider output channel and the thinned SRAM stacks of
run 018. Revision B's grid gets the same stacks, since it is revision A's own
stage.

==================================  =======================
figure                              revision B on r024, GR
==================================  =======================
utilization (own script)            62.17%
setup after repair (SS)             +29.0 ps
hold after repair (FF)              +8.1 ps
overflow, first / repaired          39 / 31 tracks
==================================  =======================

``make check-revb`` and ``make check-revb-utilization`` passed. The overflow
has moved to the north band above the edge-table banks (x 92 to 101 um,
y 125 to 141 um). Revision B leaves only 14 um between the banks' top and
its north edge, where revision A's placement put many of the lanes' edge
staging registers (run 018), and to the output buffer's pin channel. The
nets at these edges were not traced for revision B. The
macros still stand where revision A put them; lowering the centre column,
which has 45 um of logic below it, is the first change to judge for
revision B.
