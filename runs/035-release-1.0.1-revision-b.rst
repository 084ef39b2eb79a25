Release run of revision B at commit f951696 (release 1.0.1)
===========================================================

Revision B's first release run, in a clean checkout of commit bf5b382 beside
the locked limits, was ended by the kernel for want of memory while
revision A's ran (run 034). Started again there alone, its sign-off run
passed 30 checks and failed one::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 8.245e+05, recorded as 8.067e+05 (within 1.61e+04)
    SIGNOFF FAIL parowan_dme-revb (not signed off): 30 passed; failed: record

The port buffers of run 032 lengthened revision B's wires by 2.2% from the
figure recorded for release 1.0. ``signoff run signoff/parowan_dme_revb.toml
--only routing --record`` in that checkout renewed the figure (824,499 um),
and commit f951696 carries it in ``runs/signoff.csv``. ``make release-b
SIGNOFF_CORES=8`` ran on a clean clone of f951696 beside the locked limits, with DRC runs of run 033 beside it on six other
cores. It rebuilt revision A's and revision B's layouts; revision B's final
GDS equals that of run 032 (sha256 d8c92263...). The target took 49 minutes,
2,059 s of them in the sign-off run::

    signoff 1.6d: parowan_dme-revb (block, asap7)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 517 s
    PASS  frozen       2 of 2 items passed, 534 s
    PASS  slack        36 of 36 items passed, 720 s
    PASS  ir           2 of 2 items passed, 1454 s
    PASS  clocks       10 of 10 items passed, 1598 s
    PASS  drc          3 of 3 items passed, 1709 s
            note: the deck ran on 81 of the die's 405 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 1844 s
    PASS  mutants      2 of 2 items passed, 2059 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS parowan_dme-revb: 31 passed; not applicable: antenna, levels, faults

The rest of the target passed: the outline, pins and macros against
revision A's final DEF, the floorplan and layer checks, 16 scan chains
shifted, insertion delay 349.8 ps at most, no SLVT cell in 102,560,
utilization 62.14%, the revision B self-test (14 of 14 cases fail as
expected), the hand-off checks and the equivalence proof (EQUIVALENT).

==============================  ==================  ==================
figure                          this run            run 028 (1.0)
==============================  ==================  ==================
setup slack, SS, both modes     +25.8 ps (func)     +35.1 ps
hold slack, FF, both modes      +9.0 ps             +8.8 ps
clock arrival, SS               333.0 ps            299.8 ps
clock skew / port skew          39.0 / 11.8 ps      30.6 / 10.8 ps
static IR drop                  1.34% (9.40 mV)     1.32%
power                           102.5 mW            102.6 mW
coverage, lines / branches      98.6% / 98.8%       98.6% / 98.8%
mutants, all / control          96.7% / 90.0%       96.7% / 90.0%
frozen: cells added / resized   5,553 / 4,214       5,728 / 4,418
placed cells / cell area        102,560 / 17,797    102,251 / 17,786
                                um2                 um2
==============================  ==================  ==================

Revision A's release run is at bf5b382 (run 034); f951696 changes only
revision B's rows of ``runs/signoff.csv``, run records and two pictures,
and revision A's run was not repeated there.
