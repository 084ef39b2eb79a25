Release run of revision B at commit 43ed3a3 (release 1.1)
=========================================================

Once revision A's release run had ended (run 038), ``make
release-b SIGNOFF_CORES=8`` ran on a second clean clone of commit 43ed3a3
beside the locked limits, with no other sign-off or DRC run on the
machine. It rebuilt revision A's and revision B's layouts and their hand-off
views from the committed files. Revision B's final GDS equals that of run
037 (sha256 9e2e9293...), and its DRC draw equals the default draw that run
040 mapped. The target took 58 minutes, 2,003 s of them in the sign-off run::

    signoff 1.6d: parowan_dme-revb (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 417 s
    PASS  frozen       2 of 2 items passed, 522 s
    PASS  slack        36 of 36 items passed, 528 s
    PASS  clocks       10 of 10 items passed, 1374 s
    PASS  power        3 of 3 items passed, 1662 s
    PASS  routing      6 of 6 items passed, 1701 s
    PASS  drc          3 of 3 items passed, 1857 s
            note: the deck ran on 81 of the die's 405 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1937 s
    PASS  mutants      2 of 2 items passed, 2003 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS parowan_dme-revb: 31 passed; not applicable: antenna, levels, faults

The frozen check compares revision B with the new revision A database built
in the same checkout: 6,269 cells added, 6,342 removed, 4,444 resized,
97,085 moved and 111,976 nets rerouted, every change a buffer, a size or a
place. The rest of the target passed: the outline, pins and macros against
revision A's final DEF, the floorplan and layer checks, 16 scan chains
shifted, insertion delay 313.1 ps at most, no SLVT cell in 103,412,
utilization 62.44%, the revision B self-test (14 of 14 cases fail as
expected), the hand-off checks and the equivalence proof (EQUIVALENT).

==============================  ==================  ==================
figure                          this run            run 035 (1.0.1)
==============================  ==================  ==================
setup slack, SS, both modes     +31.4 ps (func)     +25.8 ps
hold slack, FF, both modes      +8.3 ps             +9.0 ps
clock arrival, SS               299.8 ps            333.0 ps
clock skew / port skew          31.9 / 10.9 ps      39.0 / 11.8 ps
static IR drop                  0.88% (6.13 mV)     1.34% (9.4 mV)
power                           69.6 mW             102.5 mW
coverage, lines / branches      98.6% / 98.8%       98.6% / 98.8%
mutants, all / control          100.0% / 90.0%      96.7% / 90.0%
placed cells / utilization      103,412 / 62.44%    102,560 / 62.14%
router violations / DRC         0 / 0 on 81         0 / 0 on 81
                                windows             windows
==============================  ==================  ==================

What the run did not check is unchanged: the DRC deck ran on this run's draw
of 81 windows, and the equivalence checks read an x of the reference as
don't-care (run 022).
