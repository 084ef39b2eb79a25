Release run of revision A at commit 43ed3a3 (release 1.1)
=========================================================

Commit 43ed3a3 holds the SRAM clock gates, the clock entry beside the tree's
root, the placement in lane strips, and the views and recorded figures of
that layout (run 037). ``make release-a SIGNOFF_CORES=8`` ran on a clean clone of it beside
the project's locked limits, with no
other sign-off run on the machine (three DRC draws of run 040 were being
mapped on other cores). The checkout rebuilt synthesis, the layout and the
hand-off views from the committed files. Its final GDS and DEF equal those
of run 037 (sha256 331b9747... and 7332a7ca...), and the whole target took
51 minutes.

The sign-off run with the release bars (notes left out)::

    signoff 1.6d: parowan_dme (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  bench        15 of 15 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 568 s
    PASS  slack        36 of 36 items passed, 798 s
    PASS  gatesim      24 of 24 items passed, 1364 s
    PASS  power        3 of 3 items passed, 1529 s
    PASS  clocks       10 of 10 items passed, 1816 s
    PASS  drc          3 of 3 items passed, 1852 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  routing      6 of 6 items passed, 2077 s
    PASS  mutants      2 of 2 items passed, 2115 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS parowan_dme: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check now holds every file of ``tb/`` to its locked copy as well
(3 items). The rest of the target passed: the floorplan and layer checks, 16
scan chains of 25,001 flops shifted, insertion delay 307.9 ps at most (mean
293.6 ps), no SLVT cell in 103,485, utilization (revision B would be
62.72%), the reset check and its self-test, the layout self-test (18 of 18
cases fail as expected), the hand-off self-test (8 of 8) and the equivalence
proof (EQUIVALENT).

==============================  ==================  ==================
figure                          this run            run 034 (1.0.1)
==============================  ==================  ==================
setup slack, SS, both modes     +26.8 ps (func)     +28.0 ps
hold slack, FF, both modes      +8.8 ps             +9.7 ps
clock arrival, SS               293.9 ps            353.0 ps
clock skew / port skew          29.4 / 6.9 ps       24.8 / 9.0 ps
static IR drop                  0.84% (5.91 mV)     1.41% (9.88 mV)
power                           70.1 mW             103.4 mW
coverage, lines / branches      98.6% / 98.8%       98.6% / 98.8%
mutants, all / control          100.0% / 90.0%      96.7% / 90.0%
placed cells / utilization      103,485 / 54.67%    102,308 / 54.43%
router violations / DRC         0 / 0 on 92         0 / 0 on 92
                                windows             windows
==============================  ==================  ==================

The clock arrives 59 ps earlier than in release 1.0.1, and the IR drop fell
with the SRAMs' current. The run's DRC draw is the default draw that run 040
mapped on the same GDS. What the run did not check is unchanged: the DRC
deck ran on this run's draw of 92 windows, and the equivalence checks read
an x of the reference as don't-care (run 022).
