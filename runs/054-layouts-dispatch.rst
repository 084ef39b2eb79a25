Layouts of the new dispatch, with each corner on its parasitics
===============================================================

Every configuration was laid out again from the RTL of run 053: revision A,
revision B as an ECO on it, the 1.15 GHz grade, and revision A1 as a
metal-only ECO on the new revision A. Three flow changes went in with them.

Parasitics before constraints
-----------------------------

The constraints take the port reference register from the clock arrivals
(``at_mean_arrival``), so they must be read after the parasitics, as
sign-off and the worst-path script do. The ECO and final stages read them
before any parasitics and then read the extracted SPEF once, and the
global-route stage read them before its estimate. Each of these stages, and
the insertion-delay, hand-off and views-in-top scripts, now gives each corner
its parasitics, reads the constraints and reads the parasitics again. On
revision A's layout of run 047, with both corners loaded:

===============================  =========  =========
figure (flow, ps)                old order  new order
===============================  =========  =========
SS, output setup                 73.0       67.6
SS, input hold                   49.4       44.0
FF, input setup                  177.3      173.4
FF, output hold                  21.8       17.9
===============================  =========  =========

The worst internal setup and hold did not move (26.2 and 8.9 ps). Reading the
SPEF with ``-corner`` for each corner or once without it gave the same
figures in this timer; the order is what mattered. The same rule now also
writes the hand-off constraints one mode and corner a session, because
sign-off picks the reference register at each corner alone. With both
corners loaded, mode shift's setup at SS on the new revision A read 2.15 ps
off the flow's constraints, over the hand-off check's 2.0 ps; one corner a
session, all twelve figures are equal.

The mode pins' trees
--------------------

The constraints hold ``scan_en`` and ``test_mode`` constant in each mode,
and the timer gives a constant net no slew, so ``repair_design`` never saw
their buffer trees. Sign-off times them, and revision B and the grade failed
its electrical check (runs 051 and 052). Every ``repair_design`` now runs with
that case analysis lifted (``with_case_ports_free`` in ``flow/cells.tcl``),
and the final stage's electrical report sees the trees too. Worst slew on
``test_mode``'s tree at SS by the layout tool, on the scripts of commit
5c30c01 before and after the change:

=============  ==================  =================
layout         before              after
=============  ==================  =================
revision A     313.0 ps, 0 over    214.7 ps, 0 over
revision B     343.0 ps, 23 over   212.2 ps, 0 over
grade          424.9 ps, 16 over   218.9 ps, 0 over
=============  ==================  =================

Spares
------

The new netlist's placement put two of the packer's four spare sets on the
same rows, and the spare stage stopped. A chosen place is now held at once,
and the next bin is tried when one has no legal place. Revision A1's ECO on
that layout then reached sets 30 um from the write register, because its
four-bit count needs seven AOI21s, one a set, and the count missed setup by
131.1 ps at SS:

::

    Endpoint: spare_0_flop
    ...
     3   11.15  159.44  103.29  937.26 ^ spare_27_nor2/Y (NOR2x1_ASAP7_75t_L)
     2   14.09  200.45  122.02 1266.20 ^ spare_35_oai21/Y (OAI21x1_ASAP7_75t_L)
    ...
                               -131.15   slack (VIOLATED)

The write register now gets seven sets, and the ECO uses sets 0 to 6 alone,
with 247.7 um of wire against 523.3. Revision B's move of a displaced set
then stopped on a fixed cell (ODB-0359), so a set is released for the move.

Results
-------

Flow figures of the final stage, ps, and the own checks:

=====================================  ==========  ==========  ==========  ==========
figure                                 A           B           grade       A1
=====================================  ==========  ==========  ==========  ==========
setup at SS (952 / 869 ps)             +16.1       +24.7       +11.9       +16.1
hold at FF                             +8.8        +8.6        +7.9        +8.8
cell area, um2                         18,170.8    18,133.9    18,365.9    18,170.8
utilization (own script)               54.84%      62.79%      55.43%      54.84%
revision B projected on A's DEF        62.87%      -           -           -
global route, tracks over the          1 / 1       38 / 30     5 / 0       -
reserve, first route / after repair
router violations                      0           0           0           0
insertion delay at SS, own check       314.3       304.1       312.1       -
spare sets                             55          55 (5       53          55 (31
                                                   moved)                  spares of
                                                                           sets 0-6
                                                                           used)
SLVT share                             0%          0%          8.26%       0%
equivalence                            proved      proved      proved      proved
=====================================  ==========  ==========  ==========  ==========

A1's own paths hold +246.6 ps of setup at SS (``wr_word_q[44]``) and
+15.0 ps of hold at FF (``wr_word_q[45]``), by the layout tool's timer on
A1's final layout with each corner on its parasitics. Its route laid 51 nets
with every other wire held.

Open
----

Revision B's global route ends 38 tracks over the 20% reserve at the first
route and 30 after repair, against the target of 5; none is over capacity,
and the router ends with no violation. The congested edges lie in two
places: horizontally over lane 2's north-east SRAM (x 198 to 205 um, y 112 to
135 um), where lane 2's logic now stands on both sides of the macro, and
south of the centre banks (x 100 to 108 um, y 27 to 48 um), the hot spot of
runs 037 and 042. The same scripts on the old netlist gave 8 and 3. The cause
of the first cluster was not found in this run.

The views-in-top check of revision A's new views fails on one port (run
055).

Two tries on revision B's crossing, both in a scratch copy of the scripts,
were judged at placement and global route and not kept. Routability-driven
incremental placement gave the same placement and the same 38 / 30 tracks.
Holding each lane's cells to its strip in a first incremental pass, as
revision A's first placement does, stopped the placer (GPL-0301): a region is
closed to every other cell, and the centre alone could not hold the rest
(9,921 um2 of cells in 7,742 um2 of rows).
