Parowan-DME release 1.0.1
=========================

Release 1.0.1 holds both revisions of the block with hand-off views that a
top can take as they are: timing models that agree with flat timing in a top
in both modes, and an abstract that a top has placed, powered and routed to.
The RTL is that of release 1.0. The layout changed at every pin, so both
revisions were laid out and signed off again, revision B with its frozen
check against the new revision A database.

What changed since 1.0
----------------------

- Port buffers (run 032). Every signal pin has a BUFx4 beside it inside the
  block, and ``clk`` a BUFx24 that drives the tree's trunk. The west pins
  moved from 89.0 to 107.5 um, where they faced lane 0's SRAM column, to
  2.700 to 12.780 um in the south-west corner, in the same order on every
  sixth M4 track, so that their buffers can stand beside them. South and
  north pins keep their places. The insertion delay rose by 40 to 55 ps, to
  364.4 ps (A) and 349.8 ps (B) by the own check, under the 380 ps limit.
- Timing models (run 032). Every arc holds the block's derates: the writer
  puts them in the check arcs and ``scripts/derate_timing_model.py`` scales
  the delay arcs. A top sets its own derate to one on the block's instances
  (integration notes, Hand-off views).
- Hand-off SDC (run 032). ``flow/handoff_sdc.tcl`` reads the SPEF into both
  corners of its session. Read once, the fast corner had no parasitics, and
  revision B's reference register came out 4.3 ps off the fast corner's mean.
- ``make check-views-in-top`` times both modes, holds every port to 2 ps of
  flat timing and every port's hold to 0.5 ps on the optimistic side, and
  runs in the layout tool's timer. Both revisions pass, with every port
  within 0.9 ps (run 032). Its row left ``signoff/pending``.
- ``make check-placed-top`` places two blocks of each revision's abstract in
  a top, powers them from Pad straps on the bump rows and routes every top
  net to every block pin: 592 of 592 pins reached, no router violation, every
  M9 strap fed, on both revisions (run 031).
- DRC over every window that the sign-off command draws (run 033).

Release runs
------------

Release 1.0.1 is commit f951696. Each revision's release run started from a
clean checkout beside the project's locked limits, and rebuilt the revision
from the committed files, its hand-off views included. Revision A's ran at
commit bf5b382. Revision B's first run there passed 30 checks and failed only
the record check, since its wire length had moved 2.2% from the figure
recorded for release 1.0; commit f951696 records the new figure (``signoff
run --only routing --record``) and adds run records and two pictures, and revision B's run at
f951696 passed. Revision A's run was not repeated at f951696, which changes
nothing that revision A's build reads and only revision B's rows of
``runs/signoff.csv``.

========  =========================  ==========================  =====
revision  command                    verdict                     run
========  =========================  ==========================  =====
A         ``make release-a``         SIGNOFF PASS, 30 passed     034 (bf5b382)
B         ``make release-b``         SIGNOFF PASS, 31 passed     035 (f951696)
========  =========================  ==========================  =====

Each target also ran that revision's equivalence proof and own checks, and
each of those passed. The two could not share the machine: with DRC runs
beside them the kernel ended revision A's first sign-off run and revision
B's first one for want of memory, so they were run one after the other.
Revision B's frozen check compares it with the new revision A database.

What is closed
--------------

- Everything that release 1.0 closed, again on the new layouts: the
  function and the bench, timing in both modes at SS and FF with the
  specification's uncertainties and derates (setup +28.0 and +25.8 ps,
  hold +9.7 and +9.0 ps), port budgets, clock skew and insertion delay
  (364.4 and 349.8 ps by the own check, under 380 ps), slew, capacitance and
  fanout, routing with no violation, LVS, IR drop (1.41% and 1.34%), the
  equivalence of each final netlist to the RTL, revision B's frozen logic,
  pin order and utilization (62.14%), and the hand-off views of both
  revisions as ``make handoff`` rebuilds them.
- The timing models agree with flat timing in a top of two blocks, in modes
  func and shift at SS, TT and FF, within 2 ps on every port (largest
  difference 0.82 ps), and read no port's hold more than 0.16 ps better than
  flat timing (run 032).
- The abstract works in a placed top: every block pin is reached by the
  router from outside the block with no violation, and every M9 supply strap
  is fed (run 031).

What is open
------------

- DRC is sampled. Revision A is checked on 216 of its 459 windows
  (the release draw and seeds 2 and 11) and revision B on 147 of 405 (its
  release draw and seed 2), all clean. Seventeen draws of each were mapped and hold 364 and 323
  windows; greedy sets of 15 seeds would cover them, but those runs did not
  finish beside the release runs, which needed the machine's memory (run
  033). The 24 windows of each die wholly over an SRAM are drawn once at
  most.
- Equivalence without the don't-care reading of the reference's unknowns
  stays undecided (run 022). The proofs that pass read an x of the reference
  as don't-care.
- Global routing ends 26 (A) and 37 (B) tracks over the 20% reserve, none
  over the full capacity; detailed routing is clean (run 032).
- The clock's insertion delay is 40 to 55 ps longer than in release 1.0, and
  a top balanced to release 1.0's latencies must be balanced again
  (integration notes, Clock).
- Mutants 94 and 99 survive and change no output; 17 is caught only by the
  extra bench.
- The views were tried only in tops without wires or cells of their own, and
  with the block's own derates.
- The SRAMs have typical-only views and no layout in the GDS, so their timing,
  power and IR figures are estimates.
