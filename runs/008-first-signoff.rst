First whole sign-off run
========================

The whole sign-off command ran on a routed layout of the
RTL of commit 19492a7 at the interim outline of 270.054 x 168.750 um, with
the layout scripts of commit 3e354ec. It took 38 minutes on four cores.

A run just before it, on the layout of run 006, stopped in every check that
reads the final netlist: the scan-enable buffers carried the names of their
own nets, and the netlist could not be read back. The buffers are now named
apart (commit 3e354ec).

The verdict was SIGNOFF FAIL, but every failed check failed only on a pending
row that nothing failed under any more (coverage, gatesim, equiv, rtl,
crossings, power, ir, lvs, corners, parasitics, sdc, constrained and
exceptions). Those rows are gone from ``signoff/pending``. What was really
open:

==========  ==============================================================
check       finding
==========  ==============================================================
structure   18 unread inputs, ``s_data[127:110]``, which the specification
            reserves in every packet; now listed under ``[[allow]]``
structure   16 scan-output nets with two drivers: the buffers and tie that
            synthesis gave the scan outputs were left beside the stitched
            chain ends; the stitch now removes them (commit d6979a2)
drc         rule M5.W.3, 12,461 markers on 96 of 476 windows, at the M5
            patches of the rail via stacks under the M9 straps
goals       ``bench_triangle_cycles`` 437.8 against the locked 217
record      no row in ``runs/signoff.csv`` yet
==========  ==============================================================

Figures of this run:

=============================  ===========================
figure                         value
=============================  ===========================
setup slack, SS / TT / FF      +20.5 / +152.1 / +184.1 ps
hold slack, FF / TT / SS       +9.1 / +15.5 / +27.7 ps
clock latency at SS            296.0 ps
clock skew / port skew         28.0 / 8.5 ps
clock slew at TT               26.7 ps
router violations              0
power, workload                103.6 mW (76.6 mW in the SRAMs)
IR drop, fed at the M9 pins    0.94% (6.6 mV)
coverage, lines / branches     98.6% / 98.8%
mutants, all / control         86.7% / 75.0% (bench of run 005)
cells placed / at synthesis    102,743 / 93,373
=============================  ===========================

The IR figure is fed at all 49 M9 strap pins of each rail, not at bump
points, so it shows little. Bump sources come with the power grid rework.
The mutant figures are those of the bench before run 007.
