Clean checkout: CI and make signoff
===================================

Two fresh clones of commit 096a3fc ran side by side with an empty home
folder. One ran ``.ci/run``, the other ``make signoff`` with the layout tool
at eight threads, as for layout r018.

CI passed 16 of 16 steps in 1,614 s (26.9 minutes). The longest steps were
the routed sign-off (781 s), the function sign-off with mutants (471 s) and
the early sign-off of the placed DEF (148 s). Routing to the GDS took 62 s
and the equivalence proof 27 s.

``make signoff`` rebuilt the design to the GDS and produced a ``final.def``
identical to layout r018's (SHA-256 cd2f810a...). The whole sign-off run on
it ended as run 011 did::

    SIGNOFF OPEN parowan_dme (not signed off): 27 passed; open: goals;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder, since
the command finds no locked limits to compare there. Every own check
passed: floorplan and layers, scan chains (16, 25,001 flops), insertion
delay (303.9 ps), SLVT share (0%), revision B utilization (62.73%), the
four-state reset check and its self-test, and all 18 bad-input cases of the
layout checks' self-test.
