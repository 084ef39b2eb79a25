Release 1.2, the 1.15 GHz grade
===============================

``make release-1150`` ran in a clean clone of commit 124135a, beside the
project's locked limits, with nothing built before it and no DRC run beside
it. It synthesized revision A's netlist, laid out the grade, built its
hand-off views, and ran the whole sign-off of
``signoff/parowan_dme_1150.toml`` with the release bars, then the grade's
equivalence proof and own checks.

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS parowan_dme_1150: 30 passed; not applicable: frozen, antenna, levels, faults

The GDS it built has the checksum of run 042's layout (f99b1549...), and its
DRC draw is the default draw that run 045 mapped. Every figure of the
record check lies within 2% of the rows recorded in run 043.

==========================================  ==============================
figure                                      release run
==========================================  ==============================
setup slack at SS, both modes               +13.9 ps
hold slack at FF, both modes                +8.6 ps
clock arrival at SS / skew / port skew      319.1 / 37.2 / 10.8 ps
power at the bench's workload, TT           75.24 mW (leakage 1.75 mW)
IR drop                                     0.866% (6.06 mV)
coverage, lines / branches                  98.6% / 98.8%
mutants, all / control                      100.0% / 90.0%
gate-level runs                             24 of 24
DRC violations, LVS                         0 on the default draw, pass
==========================================  ==============================

Own checks of the same target, each passed: ``check-floorplan``,
``check-layers``, ``check-scan``, ``check-insertion-delay`` (334.8 ps),
``check-slvt`` (3.20%), ``check-grade-floorplan`` and its self-test,
``check-reset-x`` and its self-test, ``check-selftest`` (18 of 18),
``check-handoff-selftest`` (8 of 8) and ``equiv``.
