Release run of revision B, and the workload's length
=====================================================

``make release-b TOOL_CPUS=7-14`` ran on a clean clone of commit 8afe38e,
alone on the machine apart from two bench runs (below) during its layout
stages. The layout is that of run 056; sign-off held it to the figures
recorded from that layout in run 057, wire length among them.

Result
------

::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  frozen       2 of 2 items passed, 643 s
    PASS  electrical   13 of 13 items passed, 1328 s
    PASS  slack        36 of 36 items passed, 1339 s
    PASS  power        3 of 3 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 4045 s
            note: the deck ran on 81 of the die's 405 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4295 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... wire_length_um=8.072e+05 power_mw=72.422 period_ns=0.952 setup_slack_ns=0.019138 hold_slack_ns=0.008363 ...
    SIGNOFF PASS parowan_dme-revb: 30 passed; not applicable: lock, antenna, levels, faults

The lines are an excerpt; every one of the 30 checks passed. Figures, equal
to those of run 057 on the same layout: setup +19.1 ps at SS and hold
+8.4 ps at FF (both modes), clock skew 35.3 ps, port skew 13.3 ps, insertion
delay 301.9 ps mean, worst slew 217.4 ps at SS on
``g_lane[0].u_lane.u_edges.loaded[361]$_DFFE_PP_/SE`` (a scan flop's SE pin
on ``scan_en``'s tree) against 320 ps, IR drop 0.95%, no router violation,
wire length 807,196 um, power 72.42 mW. Mutants: the same two survivors, 93
and 98, as the README lists.

The same target then ran revision B's equivalence proof (equivalent) and
every own check of revision B: outline and pins against revision A,
utilization 62.71%, floorplan and layers, 16 scan chains of 25,068 flops
shifted, insertion delay 316.5 ps at SS against 380 ps, SLVT 0%, spares
(55 sets, every spacing within 25 um) and the 14 self-test cases, each of
which failed as it should. Wall time 1 h 46 min, of which sign-off took
1 h 12 min at ``-j 4``.

Run 057's footnote said that the worst slew pins of the columns other than
revision A1's are SE pins of register clock gates; revision B's, above, is
a scan flop's SE pin. That footnote is corrected.

Sign-off's lock check found no locked limits beside the clean clone and was
not applicable there, as in run 057.

Views in a top
--------------

The release clone's views of revision B, which sign-off found equal to the
committed views of commit 85e86a0, and those of revisions A and A1 and the
grade, built afterwards in the same clone with ``make
handoff-revision_a``, ``make handoff-revision_a1`` and ``make
SPEED_GRADE=1150 handoff-grade_1150`` and equal file for file to the
committed ones (small views and ``MANIFEST.sha256``), were checked from the
development checkout with ``VIEWS_IN_TOP_ROOT`` and ``PLACED_TOP_ROOT`` at
the clone's views (``SPEED_GRADE=1150`` for the grade):

==========================================  ============  ============  ============  ============
make target (REVISION=...)                  revision A    revision B    revision A1   grade
==========================================  ============  ============  ============  ============
check-views-in-top-revision                 pass          pass          pass          pass
check-views-in-top-selftest-revision        10 of 10      10 of 10      10 of 10      10 of 10
check-placed-top-revision                   pass          not run       pass          pass
check-placed-top-selftest                   9 of 9        9 of 9        9 of 9        9 of 9
==========================================  ============  ============  ============  ============

Each pass of the views-in-top check holds the models within 2.0 ps of flat
timing and no hold more than 0.5 ps better, in modes func and shift at SS,
TT and FF. Revision B's placed-top check passed on these views in the run
that committed them (commit 85e86a0).

DRC draws
---------

Sign-off's drc check runs the deck on a fifth of the die's 10 um windows
in a run, and ``--seed N`` draws another fifth. After the release run,
``signoff run CONFIG --only drc --seed N -j 3`` or ``-j 4`` ran seeds 1 to 3
in full on the GDS of revision B (sha256 a7a3b100...), revision A
(93683d5f...) and the grade (e7bbc41e...), each equal to the committed
views' checksum. The default draws of revision A and the grade, which run
057's release runs checked, were mapped by runs stopped once they had cut
their windows. Every run passed, with no violation:

==========  =====================  ==========================  ============
layout      draws                  windows checked             run time
==========  =====================  ==========================  ============
revision A  default (057), 1-3     242 of 459 (92, 64, 51,     1,257 to
                                   35 new a draw)              1,282 s
revision B  default (058), 1-3     210 of 405 (81, 55, 48,     1,301 to
                                   26 new a draw)              1,903 s
grade       default (057), 1-3     247 of 459 (92, 66, 53,     1,236 to
                                   36 new a draw)              1,675 s
==========  =====================  ==========================  ============

The windows of each draw are in ``runs/drc-draws-run058-revision_a.txt``,
``-revision_b.txt`` and ``-grade_1150.txt`` (``scripts/drc_windows.py
--list``). The other windows, and revision A1's beyond its default draw,
were not checked on these layouts.

Workload length and power
-------------------------

The power of the bench's workload rose from 69.70 mW (revision A) and
69.75 mW (revision B) on release 1.3's layouts to 73.48 and 72.42 mW on the
layouts of runs 054 and 056 (run 055), and run 055 left the cause open.
Sign-off's power check runs the bench's ``+test=workload`` case and gives its
length: ``workload_ns`` 10,397.7 and ``workload_energy_nj`` 753.0 in this
run, and 10,397.7 ns is 10,922 cycles of 0.952 ns.

The bench's ``+test=workload`` case was run in the simulator (``sh
tools/bench_sim.sh``, with the current bench) on the RTL of commit 317badb's
parent, the dispatch of release 1.3, and on the RTL of commit 8afe38e:

=========================================  ==================  ==================
bench +test=workload                       RTL before 317badb  RTL of 8afe38e
=========================================  ==================  ==================
blocks checked, south beats, north beats   24, 1,417, 384      24, 1,417, 384
cycles                                     11,919              10,922
clock-gate edges passed, 22 gates          110,888             110,141
verdict                                    BENCH PASS          BENCH PASS
=========================================  ==================  ==================

The edges passed are the gates' cycles less the edges that the bench counts
as held back while idle (151,330 and 130,143). The new dispatch does the same
work, with 0.7% fewer gated clock edges, in 8.4% fewer cycles, because it
sends a triangle to an idle lane before a busy one. Mean power over the
workload therefore rises. The energy of the workload falls: 753.0 nJ for
revision B in this run, against 791.5 nJ computed for release 1.3's layout
(69.754 mW over 11,919 cycles of 0.952 ns); for revision A, 764.0 nJ
(73.48 mW over 10,922 cycles) against 790.9 nJ. The old layouts' energies
are computed from their recorded power and the cycle count above, not
measured by sign-off, whose runs of release 1.3 kept no workload length.
If every milliwatt scaled with the cycles, the power would have risen by
9.1%; it rose by 5.4% (A) and 3.8% (B), as the leakage and the clock tree
above the gates draw power in every cycle. The rest of the difference
between A and B is their layouts'. This accounts for the rise; no group of
the power report was split further.

Parasitics order: the flow's figures beside sign-off's
------------------------------------------------------

``make parasitics-order`` (``scripts/parasitics_order.tcl``, new in this
run) loads both corners as the ECO and final stages do and reads the
constraints and the SPEF in either order: ``before``, the constraints and
then the SPEF once with no corner (the stages' order until commit 7bfae8b),
or ``after``, the SPEF into each corner, the constraints and the SPEF again
(the stages' order since). It ran on revision B's routed layout of this
release clone: on the ECO stage's input (``ORDER_DB=detail_route
ORDER_SPEF=eco_before``) and on the final layout. Sign-off's figures are the
worst per-endpoint slacks of mode func in its timing results
(``timing/func/SS`` and ``timing/func/FF``, ``sta.tsv``), a port path being one
that starts at an input other than ``clk`` or ends at an output. The script
stops with exit code 1 when a figure has no path or an input can't be read
(seen with a missing SPEF) and with 2 on an unknown order (seen with
``ORDER=sideways``). In ps:

============================  ==========  ==========  ==========  ==========  ==========
figure                        ECO input,  ECO input,  final,      final,      sign-off
                              before      after       before      after
============================  ==========  ==========  ==========  ==========  ==========
setup at SS, all              12.70       12.70       12.70       12.70       19.14
hold at FF, all               7.58        7.58        8.79        8.79        8.36
setup at SS, from inputs      38.46       36.17       38.46       36.18       37.68
setup at SS, to outputs       84.19       85.80       84.18       85.80       122.32
hold at FF, from inputs       22.06       22.01       22.06       22.01       21.69
hold at FF, to outputs        16.76       16.68       17.50       17.42       41.20
============================  ==========  ==========  ==========  ==========  ==========

The worst paths are the same in both orders: ``rst_n`` to
``u_packer.prefetch_count_q[0]``, ``scan_out[15]``, ``scan_in[0]`` to
``spare_40_flop/SI`` and ``n_data[19]`` (``n_data[29]`` on the ECO input).
On this layout the order moves a port figure by at most 2.3 ps, against up
to 5.4 ps on revision A's layout of run 047 (run 054). With the order of
today, the input figures lie within 1.5 ps of sign-off's, and the only
figures above sign-off's are hold at FF on inputs (0.32 ps) and overall
(0.43 ps), within the ECO's 3 ps reserve.

The output figures lie 36.5 ps (setup at SS) and 23.8 ps (hold at FF) below
sign-off's. The cause is the reference register of the port budgets. With
both corners loaded, one register serves both, the one whose arrival is
nearest each corner's mean at once: lane 0's ``u_fill.line[772]``, whose
late arrival at FF is 208.1 ps. Sign-off loads one corner a session and
takes the register nearest that corner's mean: at SS
``g_lane[1].u_lane.u_fill.g_commit[1].u_requant.high_q[10]`` (301.9 ps), at
FF ``g_lane[1].u_lane.u_pass.best_sum[159]`` (194.2 ps). The output budgets
therefore start from another clock edge in the flow than in sign-off, and
the flow's output figures are the more pessimistic ones here; the stages'
repair of output paths may add cells that sign-off does not need. Timing
each corner in a session of its own, as the hand-off and worst-path scripts
do, would give sign-off's reference register; the ECO stage repairs both
corners in one session, and this was not changed, as it needs every layout
made again.
