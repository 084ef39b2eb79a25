Release run of revision A at commit bf5b382 (release 1.0.1)
===========================================================

Commit bf5b382 holds the port-buffered layout scripts and the views they
give (run 032). ``make release-a SIGNOFF_CORES=8`` ran on a clean clone of it beside the
project's locked limits. The checkout
rebuilt synthesis, the layout and the hand-off views from the committed
files; its final GDS and DEF equal those of run 032 (sha256 b18f71e2... and
ed772d2a...).

The first start's sign-off run was killed by the kernel for want of memory
after 1,639 s, while DRC runs of run 033 and the building of revision B's
layout shared the machine. The target was started again at 01:10 UTC, with
the DRC runs marked to be the first that the kernel ends (``oom_score_adj``
1000) and revision B's sign-off run next (500). The kernel then ended two
DRC runs and, at 01:54, revision B's sign-off run; revision A's ran through
in 3,488 s, and the whole target ended at 02:16.

The sign-off run with the release bars (notes shortened)::

    signoff 1.6d: parowan_dme (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 910 s
    PASS  slack        36 of 36 items passed, 2256 s
    PASS  ir           2 of 2 items passed, 3088 s
    PASS  clocks       10 of 10 items passed, 3147 s
    PASS  drc          3 of 3 items passed, 3156 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 3448 s
    PASS  mutants      2 of 2 items passed, 3488 s
    SIGNOFF PASS parowan_dme: 30 passed; not applicable: frozen, antenna, levels, faults

The rest of the target passed as well: the floorplan and layer checks, 16
scan chains of 25,001 flops shifted, insertion delay 364.4 ps at most (mean
351.6 ps), no SLVT cell in 102,308, utilization, the reset check and its
self-test, the layout self-test (18 of 18 cases fail as expected), the
hand-off self-test (8 of 8) and the equivalence proof (EQUIVALENT).

==============================  ==================  ==================
figure                          this run            run 029 (1.0)
==============================  ==================  ==================
setup slack, SS, both modes     +28.0 ps (func)     +26.9 ps
hold slack, FF, both modes      +9.7 ps             +9.5 ps
clock arrival, SS               353.0 ps            307.0 ps
clock skew / port skew          24.8 / 9.0 ps       28.5 / 10.1 ps
static IR drop                  1.41% (9.88 mV)     1.39%
power                           103.4 mW            103.3 mW
coverage, lines / branches      98.6% / 98.8%       98.6% / 98.8%
mutants, all / control          96.7% / 90.0%       96.7% / 90.0%
placed cells / utilization      102,308 / 54.43%    102,898 / 54.62%
router violations / DRC         0 / 0 on 92         0 / 0 on 92
                                windows             windows
==============================  ==================  ==================

The clock arrives 46 ps later than in release 1.0, because it now enters
in the south-west corner through the port buffer. What the run did not
check is unchanged: the DRC deck ran on this run's draw of 92 windows (run
033 adds others), and the equivalence checks read an x of the reference as
don't-care (run 022).
