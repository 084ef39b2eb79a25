Whole sign-off of revision A at the frozen outline
==================================================

The whole sign-off command ran with ``--record`` on layout r018, which is
the frozen RTL (commit 19492a7) at the frozen outline with the layout
scripts of commit e42389b, in both modes (func and shift) at the slow,
typical and fast corners. It took 35 minutes on four cores. The verdict was
SIGNOFF OPEN: 27 checks passed, and the only open item is the throughput
goal, whose locked limit is the six-lane figure (``signoff/pending``).

The verdict lines, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 18 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    2 of 2 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  grid         7 of 7 items passed, 399 s
    PASS  bench        15 of 15 items passed, 611 s
    PASS  parasitics   3 of 3 items passed, 665 s
    PASS  electrical   13 of 13 items passed, 665 s
    PASS  corners      11 of 11 items passed, 668 s
    PASS  slack        36 of 36 items passed, 668 s
    PASS  power        3 of 3 items passed, 1016 s
    PASS  exceptions   3 of 3 items passed, 1111 s
    PASS  constrained  19 of 19 items passed, 1112 s
    PASS  sdc          20 of 20 items passed, 1112 s
    PASS  clocks       10 of 10 items passed, 1112 s
    PASS  rtl          7 of 7 items passed, 1313 s
    PASS  ir           2 of 2 items passed, 1334 s
    PASS  routing      6 of 6 items passed, 1378 s
    PASS  macros       19 of 19 items passed, 1378 s
    PASS  gatesim      24 of 24 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 1795 s
    PASS  mutants      2 of 2 items passed, 2116 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN parowan_dme (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected notes of the run::

    slack: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64
      and 1 more are estimates: the timing views are typical only
    power: the power of fakeregfile_128x64, fakeram_256x64, fakeram_256x128,
      fakeram7_64x256 is only what Liberty and power.macro_mw state, if
      anything, so power and IR drop are estimates
    ir: static, with ideal supplies: VDD at the 264 points of power.sources;
      VSS at the 198 points of power.sources
    drc: the deck ran on 92 of the die's 459 windows; --seed draws others
    rtl: not a full proof: 52 of 76777 compare points rest on 20000 random
      cycles

Figures:

=============================  ================================
figure                         value
=============================  ================================
setup slack, SS / TT / FF      +30.5 / +137.6 / +171.2 ps
hold slack, FF / TT / SS       +8.8 / +16.1 / +27.9 ps
setup slack, mode shift, SS    +3,239 ps
clock latency at SS            290.1 ps
clock skew / port skew         26.4 / 10.2 ps
clock slew at TT               27.1 ps
power, workload                103.6 mW (76.6 mW in the SRAMs)
IR drop, worst rail            1.21% (8.5 mV)
drc / router violations        0 / 0
coverage, lines / branches     98.6% / 98.8%
mutants, all / control         93.3% / 90.0%
cells placed / at synthesis    102,953 / 93,373
=============================  ================================

Own checks on the same layout: insertion delay at SS 303.9 ps at most
(limit 380), SLVT 0 of 102,953 cells, revision A 54.67% and revision B
62.73% utilization, and the routed layer and chain check passed.

Timing paths into and out of the SRAMs rest on their typical-only views,
and their power on Liberty's figures plus 2 mW each, so those figures are
estimates. DRC saw a fifth of the die's windows.
