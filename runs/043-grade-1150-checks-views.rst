Own checks, record figures and views of the 1.15 GHz grade
==========================================================

This run checked the grade's layout of run 042 (commit f68a0d4, GDS sha256
f99b1549a6dc5b61022e2e6f79f25849e04099a4ab08db7f3571f5577982afeb) with the
project's own checks, recorded its sign-off figures and built its hand-off
views. Everything below ran on that one layout, with ``SPEED_GRADE=1150``.

Sign-off figures
----------------

``signoff run signoff/parowan_dme_1150.toml --only bench,size,placement,
routing,power,slack,constrained,exceptions,clocks,electrical --record``
passed every group it ran and wrote the grade's rows of
``runs/signoff.csv``:

::

    PASS  bench        15 of 15 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    figures: ... power_mw=75.244 period_ns=0.869 setup_slack_ns=0.013853 hold_slack_ns=0.008609

======================================  ===============  ===============
figure                                  revision A       1.15 GHz grade
                                        (run 038)
======================================  ===============  ===============
period at SS                            952 ps           869 ps
setup slack at SS, both modes           +26.8 ps         +13.9 ps
hold slack at FF, both modes            +8.8 ps          +8.6 ps
power at the bench's workload, TT       70.14 mW         75.24 mW
cell area                               17,951.7 um2     18,174.3 um2
wire length                             835,331 um       842,205 um
level-5 throughput at the north port    422.1 cycles     422.1 cycles
======================================  ===============  ===============

Power rises by 7.3%, less than the clock's 9.5%, in part because the 24 mW
that the configuration adds for the SRAMs does not scale with the clock.

Own checks
----------

==========================================  ===========================================
check                                       result
==========================================  ===========================================
``check-slvt``                              SLVT 3,386 of 105,743 cells (3.20%),
                                            limit 25%
``check-insertion-delay``                   334.8 ps at most (mean 318.3 ps),
                                            limit 380 ps
``check-grade-floorplan``                   outline, 1,847 rows, 296 pins and 12
                                            macros as in revision A's taps stage
``check-grade-selftest``                    clock pin moved one track and an SRAM
                                            moved one row, both refused
``check-floorplan``, ``check-layers``       pass; revision B's projection (63.49%)
                                            printed, not held
``check-scan``                              16 chains, 25,001 flops, shifted
``check-selftest``                          18 of 18 bad inputs refused
``equiv``                                   equivalent to the RTL in mode func,
                                            with the SLVT views added to the job
``check-handoff-selftest`` (release run)    see the release run
==========================================  ===========================================

The insertion delay is 26.9 ps above revision A's 307.9 ps. The tree was
built on a placement that LVT repair had sized for 869 ps, with 2,322 clock
buffers against revision A's 2,103.

Hand-off views
--------------

``make handoff-views SPEED_GRADE=1150`` wrote ``views/grade_1150``. The SDC
check held each mode's file within 0.90 ps of the flow's constraints.
``make check-views-in-top SPEED_GRADE=1150`` passed: the models read within
0.70 ps of flat timing in a top of two blocks, and no hold more than 0.10 ps
better, in modes func and shift at SS, TT and FF. ``make check-placed-top
SPEED_GRADE=1150`` passed: 592 of 592 block pins reached, every strap fed,
no router violation.

The self-test on the grade showed that commit c2d464b had broken two of
the own checks' inputs: ``check_utilization.py`` and the
self-test's bad inputs took the cell LEF's new name pattern as a path, so
``check-utilization`` and four self-test cases could not run. Commit a0ad81b
mended both, and revision A's self-test passed 18 of 18 again.
