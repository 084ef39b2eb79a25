Level-5 throughput at seven and eight lanes
===========================================

The block is built with three lanes, but the specification accepts 3 to 8
and sets the throughput target at 1,300 / ``LANES`` cycles a level-5 block.
The RTL was built at other lane counts (the top's ``LANES`` default set by
``sed`` in a copy), and the locked testbench ran on sustained level-5 streams
of random surfaces (``model/gen_cases.py``, ``sustained_case``): triangles
back to back from the first cycle after reset, each storing a slot on edge 0
and loading on edge 1 the slot stored ``LANES`` + 1 triangles earlier, with
a configuration packet before every seventh triangle, ten whole rounds of
``LANES`` blocks after the first ``LANES``. ``make bench-lanes`` runs the
eight- and three-lane cases and holds each figure to 1,300 / ``LANES``.

Before the change the figure missed the target at five, seven and eight
lanes::

    bench-lanes: 8 lanes
    FIGURE triangle_cycles 191.6
    check_bench_figure: FAIL, triangle_cycles 191.6 over 162.5 (1,300 / 8)

Cause
-----

The dispatch sends one triangle's payload at a time, and a beat moves on the
broadcast bus only when the target lane can take it. A lane writes the
payload into its grid buffer, whose one port also serves the passes' target
reads, the commit reads and the drain, and payload writes come last. So a
triangle sent to a lane that is still encoding holds the south port until
that lane's port has had 118 free cycles. The port's use was counted in
lane 0 against the cycle of the triangle's start (three lanes, workload
case):

====================================  ===============
cycles after the start                port in use
====================================  ===============
0 to 300, levels 1 to 4               52 to 78%
300 to 400, level 4's commit          46 to 66%
400 to 1,150, passes of level 5       12 to 24%
1,150 to 1,290, drain                 84 to 100%
====================================  ===============

The old rule gave each triangle to the lowest-numbered lane with a free grid
slot. In a sustained stream that is nearly always a lane that is still
encoding, often in its lower levels or its drain, so the payload took 145 to
243 cycles on the bus, and the bus carried a triangle about every 200 cycles
whatever the lane count. At eight lanes, lanes 6 and 7 encoded 8 and 2 of 89
triangles.

Fix
---

Each lane now reports two more registered flags, ``lane_idle`` (it holds no
triangle) and ``lane_quiet`` (its triangle is in the passes of its last
level). The dispatch takes the lowest-numbered free lane that is idle, or
else the lowest-numbered free lane that is quiet, or else the
lowest-numbered free lane. A triangle sent to a quiet lane takes 145 to 170
cycles on the bus, against about 118 into an idle lane.

Two other rules were tried first. Giving payload writes the port ahead of the
pass reads whenever the pass had two words in hand took the lane time from
1,264 and 1,269 cycles to up to 1,308, which the bench's lane checkers
refused. Preferring the lane that became free most recently was worse than
the old rule (194.0 cycles at eight lanes and 431.1 at three), because that
lane has just started its lower levels, where the port is busiest.

Figures, cycles a level-5 block, from the locked testbench in the simulator;
the sustained case at seed 53 (seed 53 with the generator's check of both
formats left out at seven lanes, where it keeps only one), and at seeds 7 and
99 for the new RTL:

======  ========  ==========  ======================
LANES   target    before      after (seeds 53/7/99)
======  ========  ==========  ======================
3       433.3     422.2       421.9
4       325.0     317.4       315.7 / 315.9 / 316.2
5       260.0     263.5       252.9 / 253.4 / 253.1
6       216.7     214.5       210.9 / 211.2 / 211.2
7       185.7     210.5       183.4 / 184.2 / 184.3
8       162.5     191.6       160.7 / 160.7 / 160.7
======  ========  ==========  ======================

The lanes themselves give one block every 1,269 / ``LANES`` cycles (158.6 at
eight lanes and 181.3 at seven), so the margin above five lanes is small:
1.4 to 2.3 cycles at seven lanes and 1.8 at eight. The bench's figure leaves
out only the first ``LANES`` blocks, so the start-up rounds, in which every
lane starts at once and some loads wait for their stores, weigh on it. Over
a longer smooth-mesh stream of 144 and 162 blocks the figure is 182.5 and
159.4 cycles, close to the lanes' own rate.

The lane times stay 1,264 cycles with D kept and 1,269 with W kept in every
run, the workload case at three lanes still measures 422.1 cycles, and the
latency of a triangle that starts an idle lane stays 1,174 cycles. The
``mixed`` case had timed its even-numbered triangles on the assumption that
each lane took two triangles in turn. Under the new rule the first three go
to the three idle lanes, so its timed burst was rewritten to start each lane
with one timed triangle.

Not run: lane counts 4 to 7 stand outside ``make bench-lanes``, and the
mutants of the new lines are drawn only by sign-off's mutant sample, whose
bench runs at three lanes, where the lane choice does not change the figure.
