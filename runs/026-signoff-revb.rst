Whole sign-off of revision B
============================

Revision B's layout of run 025 (commit 2bdddd2, with the centre column
8.64 um lower) went through the whole sign-off command with ``--record``,
on four cores, with the hand-off views of commit 5d293ca as its
``[[rebuilt]]`` entries. It ran beside another sign-off run and took 6,900 s.

Verdict lines, as printed::

    FAIL  gatesim      23 of 24 items passed, 5770 s
            fail synth/test=mixed: fails from seed1, seed2, seed3, ones: BENCH FAIL unknown stimulus operation 9 at entry 788
    PASS  drc          3 of 3 items passed, 6534 s
            note: the deck ran on 81 of the die's 405 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6869 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL parowan_dme-revb (not signed off): 29 passed; failed: gatesim; not applicable: antenna, levels, faults, record

The one failure is ours, not the layout's. The bench change of run 024
(commit e1e4d81) landed while this run was going. The gate-level check had
already built the old bench, which knows no operation 9, and then read the
new mixed case, which uses it. The mutant check built the new bench and
caught 30 of 30. Every check of the layout passed, and the figures were
recorded. The release run (run 027) repeats every check from a clean
checkout.

Figures
-------

=============================  ==============  ==============  =========================
figure                         revision A      revision B      limit
                               (run 020)       (run 026)
=============================  ==============  ==============  =========================
die area                       43,117.6 um2    38,791.7 um2    at most 43,118 / 38,792
setup slack, SS                +26.9 ps        +35.1 ps        at least 0
hold slack, FF                 +9.5 ps         +8.8 ps         at least 0
clock arrival, func, SS        307.0 ps        299.8 ps        at most 380 ps
clock skew / port skew         28.5 / 10.1 ps  30.6 / 10.8 ps  sign-off's clocks check
IR drop                        1.39%           1.32%           at most 2%
power, workload                103.3 mW        102.6 mW        recorded
wire length                    823,617 um      806,697 um      recorded
cell area (sign-off)           17,935 um2      17,786 um2      recorded
router violations              0               0               none
DRC windows, violations        92, 0           81, 0           none
coverage, lines / branches     98.6 / 98.8%    98.6 / 98.8%    at least 90%
mutants, all / control         29 / 18         30 / 18         at least 26 / 14
throughput, level-5 block      422.1           422.1           at most 433 cycles
=============================  ==============  ==============  =========================

The design's own bench alone, which binds at a release, caught 96.7% of all
mutants and 90.0% of the control set. Numbers 94 and 99 survive, as in run
015.

The frozen check held the final DEF to revision A's routed DEF, keeping
logic and pin order, and passed with these figures:

==============  ========
figure          value
==============  ========
cells_added     5,728
cells_removed   6,375
cells_resized   4,418
cells_moved     96,514
nets_rerouted   110,927
==============  ========

The added and removed cells are the taps of the new rows, the old and new
clock trees and the repair and hold buffers.

What was not run
----------------

The gate-level simulation of the mixed case did not run with the bench it
was meant for, so this run is no sign-off of revision B. DRC ran on the
default draw of 81 windows, and no other draw was run on revision B.
