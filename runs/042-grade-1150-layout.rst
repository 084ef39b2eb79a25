Layout of the 1.15 GHz grade
============================

Run 041 found every failing path at 869 ps in the lanes and the dispatch
scoreboard, made of cells with almost no wire, 26 to 63 ps short. The grade
is therefore revision A's layout with faster cells on those paths: the same
netlist, floorplan, pins, macros and stages, with ``SPEED_GRADE=1150`` and
``flow/settings_1150.tcl``. Figures are the layout tool's at 8 threads
unless a sign-off run is named; every attempt started from the same netlist,
the one synthesized for revision A.

First attempt: SLVT open to every repair
----------------------------------------

Commit c2d464b loaded the SLVT views beside the LVT ones and left every
repair free to use them.

::

    detail_place.log   Resized 9332 instances ... (placement: 11,506 Vt changes over the stage, 9 ends failing)
    cts.log            cts: before repair, setup 7.99 ps
                       Resized 10888 instances: 3033 up, 0 up match, 1172 down, 6683 VT
    global_route.log   global_route: after repair, setup 26.14 ps, hold 8.23 ps

Sign-off's timing groups on this layout passed with setup +29.8 ps at SS
and hold +9.0 ps at FF. The review of the change (design review, section
Speed grade 1150) then found that the repair had swapped far more than the
failing paths. Its step that sizes all cells together before detailed
routing swapped cells on paths that met, 6,683 of them at the tree stage
when setup was already +8.0 ps. 9,140 cells (8.87%) were SLVT, among them
745 of the 1,631 clock gates, swapped after the tree had been balanced, and
222 scan flops.

Second attempt: SLVT only for what still fails
----------------------------------------------

The stages now bar SLVT cells from every repair, as for revision A. After
the setup repair of the tree, global-route and ECO stages,
``repair_with_fast_cells`` (``flow/cells.tcl``) frees the SLVT cells other
than the clock gates and runs setup repair once more with Vt swaps as its
only move. Placement stays in LVT.

::

    cts.log            cts: before repair, setup -74.91 ps, hold -43.41 ps
                       LVT repair:  final ... -22.549 ps  TNS -3431.7  468 ends failing
                       Resized 5778 instances: 0 up, 0 up match, 0 down, 5778 VT
                       swap repair: final ... 14.073 ps   0 ends failing
    global_route.log   global_route: before repair, setup 3.90 ps, hold -7.49 ps
                       global_route: after repair, setup 8.45 ps, hold 7.54 ps
    final.log          setup_wns_slow_ps 9.7, hold_worst_fast_ps 9.0

A third try gave the swap step a 10 ps setup margin. It ended the global
route stage at +22.9 ps with 9,116 SLVT cells (8.63%) and 7 tracks over the
global-route reserve, above the limit of 5, so it was dropped.

=================================  ===============  ===============  ===============
figure                             first attempt    second attempt   swap margin
                                                                     10 ps
=================================  ===============  ===============  ===============
setup at SS, sign-off timing       +29.8 ps         +13.9 ps         not run
hold at FF, sign-off timing        +9.0 ps          +8.6 ps          not run
setup after global-route repair    +26.1 ps         +8.4 ps          +22.9 ps
SLVT cells                         9,140 (8.87%)    3,386 (3.20%)    9,116 (8.63%)
                                                                     at global route
SLVT clock gates                   745              0                0
SLVT scan flops                    222              118              not counted
global route over the reserve,     3 / 2            3 / 2            7 / not run
first route / after repair
router violations                  0                0                not run
=================================  ===============  ===============  ===============

The second attempt is the grade's layout. Its sign-off figures are those of
the record and release runs (runs 043 and 044); the table above holds
sign-off's slack group alone for the first two columns. The insertion delay
by the own check, the equivalence proof and the top checks of its views
are in run 043.

Revision A's and B's layouts do not change: their stages bar no new cells
and call no swap step, since their settings name no fast cells, and their
GDS files rebuilt from these scripts keep release 1.1's checksums.
