Release run of revision A at commit 30df662
===========================================

Run 028 left revision A without a complete release run at the release
commit, because its sign-off run was killed for want of memory and its
second start was cut off by the end of a session. Commit 30df662
was cloned once more into a clean checkout beside the project's locked
limits, and ``make release-a SIGNOFF_CORES=8`` ran there with no other sign-off run on the machine
(try 4 of run 022 and timing sessions of the hand-off views ran beside it on
seven other cores). The checkout rebuilt synthesis, the layout and the hand-
off views from the committed files. Its final DEF is that of layout r024
(sha256 2766c644...). The target took 103 minutes, 4,785 s of them in the
sign-off run. The machine's memory use, sampled every ten minutes, stayed
below 30 GB.

The sign-off run with the release bars::

    signoff 1.6d: parowan_dme (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 603 s
    PASS  slack        36 of 36 items passed, 2054 s
    PASS  drc          3 of 3 items passed, 3748 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 3915 s
    PASS  mutants      2 of 2 items passed, 3955 s
    PASS  routing      6 of 6 items passed, 4150 s
    PASS  rtl          7 of 7 items passed, 4785 s
    SIGNOFF PASS parowan_dme: 30 passed; not applicable: frozen, antenna, levels, faults

The rest of the target passed as well: the floorplan and layer checks, 16
scan chains of 25,001 flops shifted, insertion delay 320.3 ps at most
(mean 307.5 ps), no SLVT cell in 102,898, utilization, the reset check and
its self-test, the layout self-test (18 of 18 cases fail as expected), the
hand-off self-test (6 of 6) and the equivalence proof (EQUIVALENT).

==============================  ==========================
figure                          this run
==============================  ==========================
setup slack, SS, both modes     +26.9 ps (func)
hold slack, FF, both modes      +9.5 ps
clock arrival, SS               307.0 ps
clock skew / port skew          28.5 / 10.1 ps
static IR drop                  1.39% (9.75 mV)
power                           103.3 mW
coverage, lines / branches      98.6% / 98.8%
mutants, all / control          96.7% / 90.0%
placed cells / utilization      102,898 / 54.62% (own)
==============================  ==========================

Setup and hold equal those of run 027 (``runs.csv``), whose other checks
passed on the same layout.

Both revisions are now signed off with the release bars at commit 30df662,
revision B in run 028. What the run did not check is unchanged: the DRC
deck ran on this run's draw of 92 windows only, and the equivalence checks
read an x of the reference as don't-care (run 022).
