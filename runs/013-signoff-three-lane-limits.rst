Whole sign-off with the three-lane limits
=========================================

The locked limits were renewed: the throughput goal is now 1,300 / LANES,
at most 433 cycles a level-5 triangle at three lanes, and a second goal
holds the die area to the frozen outline (at most 43,118 um2). With the new
limits copied in (commit 075ef18), the goal row in ``signoff/pending`` was
settled and dropped, which left the pending list empty.

The whole sign-off command then ran on the unchanged layout r018 (layout
scripts of commit e42389b), without ``--record``, on four cores. It ended
SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt, levels and
faults not applicable. It took 36 minutes, most of it in mutants (35
minutes on their own), drc and gatesim.

=============================  ==================  ==================
figure                         limit               run 013
=============================  ==================  ==================
bench_triangle_cycles          at most 433         422.1
bench_triangle_cycles_shared   (recorded only)     431.9
die_area_um2                   at most 43,118      43,117.6
setup slack, SS                at least 0          +30.5 ps
hold slack, FF                 at least 0          +8.8 ps
power, workload                (recorded only)     103.6 mW
IR drop                        at most 2%          1.21%
=============================  ==================  ==================

The figures of every other check are those of run 011, since the layout
is the same one. The layout was later changed to clear the global-route
overflow (run 018), and the sign-off of that layout is run 020.
