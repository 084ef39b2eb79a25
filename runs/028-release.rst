Release runs of commit 30df662
==============================

Commit 30df662 writes the hand-off SDC files' derate lines sorted (run 027).
It was cloned twice, into clean checkouts beside the project's locked
limits, and ``make release-a`` and ``make release-b`` started in them side
by side, each with its sign-off run on seven cores. Together the two targets
do the work of ``make release``. Both checkouts rebuilt synthesis, revision
A's layout and the hand-off views from the committed files, and the second
also revision B's ECO, with the same final DEFs as runs 020 and 025.

Revision A
----------

``make release-a`` passed every part but its sign-off run, whose main
process the kernel killed for want of memory 544 s in, while both sign-off
runs held seven tools each::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    ...
    PASS  equiv        6 of 6 items passed, 544 s
    make[2]: *** [Makefile:186: signoff-run] Killed

The rest of the target ran on: the floorplan and layer checks, 16 scan
chains shifted, insertion delay 320.3 ps at most, no SLVT cell,
utilization, the reset check and its self-test, the layout self-test (18 of
18), the hand-off self-test (6 of 6) and the equivalence proof, which
passed. ``make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_CORES=3`` then
started again in the same checkout, with its processes marked as the first
to go if memory ran out again. That second run had not ended when this record was written, so revision A
has no complete release run at this commit. After 7,028 s it had passed
lock, rebuilt and 24 other checks, gatesim the last of them, had failed
none, and was drawing its DRC windows, with the mutant check still to run. Its last whole run, at commit
c19c8a3 (run 027), passed 29 checks and failed only the SDC order that
this commit fixes, and the earlier trial release of commit 0aba38f passed.

Revision B
----------

``make release-b`` ended with every part passed. Its sign-off run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 3305 s
            note: the deck ran on 81 of the die's 405 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3539 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS parowan_dme-revb: 31 passed; not applicable: antenna, levels, faults

Its figures equal run 026's: setup +35.1 ps, hold +8.8 ps, clock arrival
299.8 ps, skew 30.6 / 10.8 ps, IR drop 1.32%, 102.6 mW, coverage 98.6% /
98.8%, and the design's own bench caught 96.7% of all mutants and 90.0% of
the control set. The frozen check gave cells_added 5,728, cells_resized
4,418, cells_moved 96,514 and nets_rerouted 110,927. After it the
equivalence tool proved the final netlist equal to the RTL, and every own
check passed: outline, pins and macros against revision A, utilization
62.10%, layers, 16 scan chains shifted, insertion delay 314.0 ps at most,
no SLVT cell, and 14 of 14 self-test cases failed as expected.
