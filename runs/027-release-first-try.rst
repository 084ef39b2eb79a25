First release run of commit c19c8a3
===================================

Commit c19c8a3 was cloned into a clean checkout beside the project's
locked limits, and ``make release`` started there, with the sign-off runs on
six cores. A second clean checkout of the same commit ran revision B's part
(``make revb-gds handoff-revision_b``, then ``make revb-signoff-run
SIGNOFF_FLAGS=--release``) at the same time, to finish sooner. Both
revisions were rebuilt from the committed scripts and came out as before:
revision A's final DEF is r024's, and revision B's is run 025's.

Revision A's release run failed in one check::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  rebuilt      5 of 7 items passed, 2 s
            fail views/revision_a/parowan_dme_func.sdc: differs from build/handoff/revision_a/parowan_dme_func.sdc
            fail views/revision_a/parowan_dme_shift.sdc: differs from build/handoff/revision_a/parowan_dme_shift.sdc
    ...
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL parowan_dme (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Revision B's release run failed the same check on its two SDC files in the
first second, and was stopped there.

Cause
-----

The two files differed from the committed ones only in the order of the
SRAMs' derate lines::

    906a907,908
    > set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    > set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    913,914d914
    < set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    < set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]

The timer writes the derates of library cells in an order that changes from
one session to the next. An earlier trial release of commit 0aba38f (in a
checkout without the locked limits, so its lock check was not applicable)
had drawn the same order as the committed views and passed all 29 checks.
``flow/handoff_sdc.tcl`` now writes those lines sorted, where the first of
them stood, and the views were built again.

What else ran
-------------

Before it was stopped, ``make release`` had also passed revision A's own
checks: the floorplan and layer checks, 16 scan chains shifted, insertion
delay 320.3 ps at most, no SLVT cell, utilization, the reset check and its
self-test, and the layout self-test (18 of 18 cases). The hand-off self-test
and the equivalence proof had not finished. Revision B's own checks and
proof did not run in this attempt. Run 028 is the release run that
followed the fix.
