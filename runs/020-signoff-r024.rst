Whole sign-off of layout r024
=============================

Layout r024 (commit 081ed7f) carries the congestion work of run 018: the
8.64 um channel below each lane's first store, the 12.96 um output channel,
SRAM stacks on every third supply pin of the banks, the output buffer and
the grid buffers, and no partial stack at a macro's edge. It was rebuilt
once after ``tools/tools.mk`` changed (commit 3b9885b), and the final DEF
came out identical.

The whole sign-off command ran on it with ``--record``, on four cores, in
both modes at the slow, typical and fast corners, with the three-lane
limits, the extra bench of run 014 and the ``[[rebuilt]]`` views of the
hand-off. It ended SIGNOFF PASS, with 29 checks passed. An earlier start of
the same run stopped when the disk filled (a drc window could not be
written), and one before that when the machine ran out of memory; neither
judged anything, and both were started again.

Verdict lines, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  size         2 of 2 items passed, 29 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  crossings    2 of 2 items passed, 126 s
    PASS  grid         7 of 7 items passed, 315 s
    PASS  lvs          7 of 7 items passed, 316 s
    PASS  bench        15 of 15 items passed, 603 s
    PASS  equiv        6 of 6 items passed, 610 s
    PASS  electrical   13 of 13 items passed, 696 s
    PASS  parasitics   3 of 3 items passed, 697 s
    PASS  slack        36 of 36 items passed, 699 s
    PASS  corners      11 of 11 items passed, 699 s
    PASS  power        3 of 3 items passed, 942 s
    PASS  coverage     3 of 3 items passed, 1054 s
    PASS  rtl          7 of 7 items passed, 1320 s
    PASS  exceptions   3 of 3 items passed, 1418 s
    PASS  constrained  19 of 19 items passed, 1419 s
    PASS  clocks       10 of 10 items passed, 1419 s
    PASS  sdc          20 of 20 items passed, 1419 s
    PASS  macros       19 of 19 items passed, 1443 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  routing      6 of 6 items passed, 1815 s
    PASS  gatesim      24 of 24 items passed, 1978 s
    PASS  drc          3 of 3 items passed, 2177 s
    PASS  mutants      2 of 2 items passed, 2462 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS parowan_dme: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================  ===========  ===========  =========================
figure                         run 011      run 020      limit
                               (r018)       (r024)
=============================  ===========  ===========  =========================
setup slack, SS                +30.5 ps     +26.9 ps     at least 0
hold slack, FF                 +8.8 ps      +9.5 ps      at least 0
clock arrival, func, SS        290.1 ps     307.0 ps     at most 380 ps
clock skew / port skew         26.4 / 10.2  28.5 / 10.1  sign-off's clocks check
IR drop                        1.21%        1.39%        at most 2%
power, workload                103.6 mW     103.3 mW     recorded
wire length                    836,049 um   823,617 um   recorded
cell area                      17,955 um2   17,935 um2   recorded
mutants, all / control         28 / 18      29 / 18      at least 85% / 70%
throughput, level-5 block      422.1        422.1        at most 433 cycles
=============================  ===========  ===========  =========================

The IR drop rose from 1.21% to 1.39% with the thinner stacks into the
banks, the output buffer and the grid buffers. The mutant check caught
number 17 of run 007 with the extra bench, and numbers 25, 94 and 99
survived; the design's own bench alone caught 93.3% and 90.0%, the figures
that bind at a release. DRC ran on the default draw of 92 windows; run 021
adds three more draws.
