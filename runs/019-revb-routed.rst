Revision B, routed to GDS
=========================

Revision B now runs from revision A's routed database to a GDS. After the
global route of run 017 it takes revision A's own ``detail_route.tcl``,
``eco.tcl`` and ``final.tcl`` in ``build/revb``, and the GDS comes from
``flow/gds.py`` on ``build/revb/final.def``, so ``make revb-gds`` builds the
whole ECO. Revision A was built first in the same folder, from the layout scripts
of layout r024 (commit 081ed7f), and gave r024's figures: setup +23.9 ps at
SS, hold +9.5 ps at FF and a clean route.

No stage script had to change for the smaller die. The final stage's bump
points follow the die it reads. On revision B the VDD row at y = 159.375 um
lies off the die, and the 198 points of each net that it wrote are the ones
that ``make revb-bump-sources`` takes from the grid's M9 straps, so the
sign-off configuration stayed as it was.

Routing and the ECO round
-------------------------

Global routing ended 39 tracks over the 20% reserve and 31 after its repair
round, none of them over the full capacity. That is more than run 017
(26 / 15), because revision A's channels and SRAM stacks have changed since
then. The tightest spot is the output buffer's pin channel, at (114.0,
102.6) to (116.3, 104.9) um, where the router put 105% of what detailed
routing can fill, with 0.1% of the die over 100%.

The detailed router still closed with no violation in nine rounds (12,010
markers after the first). On the extracted layout the ECO round found no
setup or hold miss. Its 3 ps hold reserve padded the 369 endpoints that met
hold by less, with 476 hold buffers and 107 resized cells, and the router
cleared the 21 markers of that reroute::

    eco: before, setup 32.87089538574219 ps, TNS 0.0 ps, hold 7.901065826416016 ps
    eco: after, setup 32.864227294921875 ps, TNS 0.0 ps, hold 8.724014282226562 ps

Sign-off
--------

``signoff run signoff/parowan_dme_revb.toml --only slack,electrical,clocks,routing,placement,grid,frozen,ir,power -j 3``
ended ``SIGNOFF PARTIAL`` with all nine checks passed, in 28 minutes::

    PASS  placement    4 of 4 items passed, 47 s
    PASS  frozen       2 of 2 items passed, 185 s
    PASS  grid         7 of 7 items passed, 317 s
    PASS  electrical   13 of 13 items passed, 822 s
    PASS  slack        36 of 36 items passed, 825 s
    PASS  power        3 of 3 items passed, 865 s
    PASS  routing      6 of 6 items passed, 896 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  clocks       10 of 10 items passed, 1700 s

The worst setup path (func, SS, +39.6 ps) runs from lane 2's fill level
register to its grid write data. The worst hold path (FF, +8.7 ps) lies in
lane 1's commit requantizer. IR drop is 10.7 mV on VDD (1.53%), worst at
the output buffer, and 1.29% on VSS. The frozen check (``logic`` and
``pin_order`` against revision A's final DEF) passed with these figures:

==============  ========
figure          value
==============  ========
cells_added     6,111
cells_removed   6,471
cells_resized   4,930
cells_moved     96,414
nets_rerouted   111,310
==============  ========

The added and removed cells are the taps, the old and new clock trees and
the repair and hold buffers. ``signoff validate`` accepted the configuration.

Results
-------

=================================  ==================  ==================  ==================
figure                             revision A, final   revision B, GR      revision B, final
=================================  ==================  ==================  ==================
die                                262.656 x 164.160   262.656 x 147.690   262.656 x 147.690
utilization (own script)           54.62%              62.17%              62.30%
setup, SS                          +23.9 ps            +29.0 ps            +39.6 ps
hold, FF                           +9.5 ps             +8.1 ps             +8.7 ps
overflow, first / repaired         2 / 0 tracks        39 / 31 tracks      (routed)
router violations                  0                   (not routed)        0
insertion delay, SS (own check)    (not run)           (not run)           322.3 ps at most
IR drop, sign-off                  (not run)           (not run)           1.53% / 1.29%
IR drop, the flow's estimate       2.24% / 2.24%       (not run)           3.10% / 2.11%
=================================  ==================  ==================  ==================

Revision B's final setup and hold are sign-off's figures. The others are
those of the flow, which printed +32.9 ps and +8.7 ps for the same final
layout. The flow's IR estimate puts VDD's worst point at (250.3, 138.5) um,
in the north-east corner, where the lost bump row leaves no VDD bump above
y = 109.375 um. That estimate takes the slow corner's power at the flow's
default activity, whereas sign-off takes the workload's activity at the
typical corner, and sign-off finds its worst VDD point elsewhere.

Checks
------

Revision B's own checks now read its final layout (``make revb-checks``),
and each passed:

================================  ===============================================
check                             result
================================  ===============================================
``check-revb``                    outline, 130 north pins on the new edge in order,
                                  south and west pins and 12 macros as in revision A
``check-revb-utilization``        62.30%, within a point of 63%
``check-revb-layers``             signals on M2 to M7, power on M8 and M9, 16
                                  chains of 1,562 to 1,563 flops
``check-revb-scan``               16 chains shifted, 25,001 flops
``check-revb-insertion-delay``    322.3 ps at most, mean 298.7 ps
``check-revb-slvt``               no SLVT cell among 102,538
``check-revb-selftest``           12 of 12 bad inputs failed as expected
================================  ===============================================

The layer check is revision A's floorplan check with ``--revision-b``. Run
as it stands on revision B, it fails on revision A's own aspect ratio,
utilization window and core-top rule. With the option, a macro must keep its
halo below revision B's own core top, as the cut floorplan already requires,
and west pins may use the whole west edge. Three new self-test cases made
from the final DEF (a signal wire on M8, a macro moved to the core top and a
cut-off DEF) each made it fail. Revision A's outputs are unchanged.

The equivalence proof (``make revb-equiv``) of ``build/revb/final.v``
against the RTL in mode func took 38 s and passed.

Each stage took, at four threads: floorplan about 1 s, power grid 6 s,
placement 14 s, clock tree 19 s, global route 9 s, detailed route 44 s, ECO
round 13 s, final stage 9 s and GDS 9 s.

Not done
--------

Only the nine checks above were run. drc, lvs, antenna, equiv, rtl,
gatesim, crossings and the rest of revision B's sign-off were left out, and
no whole run was made. Global-route overflow stays over the reserve, though
the router closes. The flow's IR estimate is over 2% on VDD in the
north-east corner, where sign-off's is not. The chains keep revision A's
stitch order.
