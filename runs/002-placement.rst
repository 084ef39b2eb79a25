First placements
================

Six lanes
---------

The first placed run at six lanes missed setup by 70.6 ps (TNS -297 ps), with
no setup repair. The failing paths were mostly wire: the worst ran 236 um,
with 120 ps of wire delay, from the lane's group-select register to its
select sums. Two changes followed. In the RTL, the group's 4:1 candidate mux
moved out of the select cycle, which brought that path to -9 ps. In the flow,
setup repair was allowed after global placement, first rebuilding logic
(+39.8 ps, 4,220 cones rebuilt, +1.2% area), then keeping the synthesized
logic and only sizing and buffering (+17.6 ps), and finally also resizing the
scan flops and clock gates, whose large fan-outs started the worst paths
(+35.7 ps). The last is kept, since it leaves the logic as synthesized, which
keeps the equivalence proof simple.

Three lanes
-----------

After ``LANES`` went to 3 (see the trial synthesis record), the edge-table
column at the die centre gave +48.1 ps but unequal lane strips. Equal strips
with the column off centre gave +36.1 ps, and the die made exactly 1.6:1
including its margins gave the kept result.

==================  ========  ========  ======  ===========  ========
run                 WNS ps    TNS ps    util    cell um2     overflow
==================  ========  ========  ======  ===========  ========
six lanes, first    -70.6     -297      48.9%   31,404       1
six lanes, repair   +35.7     0         49.2%   31,807
three lanes         +29.1     0         49.1%   16,953       16
==================  ========  ========  ======  ===========  ========

The three-lane die is 266.8 x 166.9 um. Hold is -7.7 ps at the south capture
flops, with an ideal clock and a minimum input delay of 0, and is left to the
clock tree and hold repair. The worst setup paths at three lanes are inside
the lanes (a wide fan-out of the lane's ``head`` register into the drain's
requantizers, +29.1 ps, and the fill's commit requantizer, +39.9 ps); the
ports have 180 ps or more to spare. Global-route estimation shows 16 tracks
of overflow, the tightest spot at 107% in the output buffer's pin channel.
Revision B on this interim outline would come to 56%, not 63%; the outline
is fixed at RTL freeze.

What was not checked: the power grid's IR drop (the M8 straps are joined to
M9 only locally), the clock tree, routing and the GDS.

The six-lane runs used a copy of the RTL taken while the lane was still being
written, before its first commit; the three-lane run used commit 8041c5b with
the layout scripts of commit f18e2af.
