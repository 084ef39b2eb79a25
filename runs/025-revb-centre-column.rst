Revision B, centre column lowered
=================================

Revision B's global route ended 39 tracks over the 20% reserve, and 31 after
its repair round, when it was rebuilt this time from the committed scripts
(commit 1592b61, on revision A's layout r024). Run 019 had the same count.
The repair round's congestion report put 24 of the 29 overflowing gcell
edges in one spot, at x = 92 to 101 um and y = 125 to 137 um, over the top
of edge bank 1 and in the band between the banks and the new north edge.

Cause
-----

Revision A's edge banks and output buffer end level with the lane columns,
at y = 131.52 um, because the lane columns are centred between the south
edge and revision B's north edge. The centre column has no such reason.
The packer's staging registers and the north bus sit above it, and in
revision A they had a band of 30 um there. The cut leaves 14 um, while the
band below the banks stays 45 um deep. The nets in the hot spot were the
packer's ``stage`` registers and their select and enable trees, which run
from the bank channel at x = 84 um to the output channel at x = 104 um
across the top of bank 1::

    H 15 17 2 94.0500 132.8100    (capacity, usage, over, x, y)
    H 19 21 2 100.3200 132.8100
    ...
    _007015_  _123144_/B1 (84,124)  stage[117]/QN (124,133)  stage[111]/SI (123,133)
    net12500  rebuffer12499/Y (105,125)  _123158_/B2 (93,133)  _123152_/B2 (84,124) ...

Fix
---

``flow/revb_floorplan.tcl`` now moves the two banks and the output buffer
down together by ``revision_b_centre_drop`` (``flow/settings_revb.tcl``),
in whole macro rows of 2.16 um, and moves their channel-mouth blockages
with them. Cells under the macros' new places are left unplaced, like the
cells of the ceded rows, and the incremental global placement puts them
back. Lane columns stay where they are. Two drops were judged at global
route, both from the same revision A database with eight threads:

==========================  ============  ============  ============
figure                      no drop       8.64 um       15.12 um
==========================  ============  ============  ============
band above the banks        14.0 um       22.6 um       29.1 um
first-route overflow        15,809        10,051        9,413
over the reserve            39            3             3
over it after repair        31            3             1
setup at SS after repair    +29.0 ps      +24.5 ps      +20.3 ps
hold at FF after repair     +8.1 ps       +8.2 ps       +7.6 ps
==========================  ============  ============  ============

Both drops cleared the hot spot. The remaining edges lie elsewhere: at the
south edge under bank 0 (64.4, 6.8), at the output channel's north mouth
(104.3, 131.1) and inside the output channel (114.6, 94.1) for 8.64 um, and
at the south edge (60.4, 11.4) for 15.12 um. The layout kept 8.64 um. It leaves
the band under the banks, where the south port's logic sits, at 37 um, and
it kept 4 ps more setup slack. The last three edges are one track over the
reserve each, and no edge is over its full capacity.

Result
------

``make revb revb-gds`` then routed revision B to GDS. The detailed router
closed with no violation, and the ECO round left none:

==================================  ==================  ==================
figure                              before (1592b61)    after
==================================  ==================  ==================
setup, SS (flow)                    +32.9 ps            +29.7 ps
hold, FF (flow)                     +8.7 ps             +9.3 ps
router violations                   0                   0
utilization (own script)            62.30% (run 019)    62.10%
macros moved from revision A        0                   3
==================================  ==================  ==================

``make revb-checks`` passed every own check on the final layout: the
outline, pins and macros against revision A, utilization 62.10%, layers,
chains, scan shift of all 16 chains, insertion delay 314.0 ps at most
(mean 299.6 ps) against 380 ps, SLVT 0 of 102,251 cells, and the 12
self-test cases, each of which failed as expected. ``make revb-bump-sources``
left the sign-off configuration unchanged, since the M9 straps do not
depend on the macros.

Revision A's final cells, 18,096.9 um2, would fill revision B's core to
62.66%. The ECO ends 161.4 um2 (0.9%) smaller, because the placement stage
takes out revision A's clock tree and the tree and repairs that follow need
fewer buffers on the smaller die. So revision B's growth is negative, and
its 62.10% is under the 63% of the requirements.

The whole sign-off run of this layout is run 026.
