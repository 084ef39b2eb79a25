Parowan-DME release 1.1
=======================

Release 1.1 holds both revisions of the block at about two thirds of release
1.0.1's power. Every SRAM port's clock now passes through a clock gate of its
own, ``clk`` enters next to the clock tree's root, and the placement keeps
each lane in its strip, so the insertion delay and the global route are back
within their bounds. The function, the interface and the throughput are
those of release 1.0.1, and the testbench is unchanged.

What changed since 1.0.1
------------------------

- SRAM clock gates (runs 036 and 037). The SRAM views charge their clock
  pins on every edge whatever the enables do, which was half of the block's
  power. Each wrapper now gates each port's clock with that port's enable
  (``dme_clock_gate``, test enable on ``test_mode``), and the tree stage
  drives each gate from its SRAM's branch, with a buffer after the gate.
  Power at the sign-off workload fell from 103.44 to 70.14 mW (revision A)
  and from 102.46 to 69.60 mW (revision B). The specification's clocking
  section and the design review (findings F and G) follow the change.
- Clock entry (run 037). ``clk`` moved from 2.700 um to 67.500 um on the
  west edge, into lane 0's channel at the height of the tree's root, with
  its BUFx24 beside the pin. The tree stage drops the tree's own root
  buffer, which only repeated the port buffer, and swaps the register clock
  gates to ICGx3 before the tree is built. The insertion delay by the own
  check fell from 364.4 / 349.8 ps to 307.9 / 313.1 ps (A / B), and the
  mean register latency at SS from 346.3 / 326.7 ps to 288.3 / 293.1 ps. A
  top balanced to release 1.0.1 must be balanced again (integration notes,
  Clock). The reset and test pins stay in the south-west corner, one track
  lower.
- Placement (run 037). A first placement holds each lane's cells to its
  strip, and the timing-driven placement holds the lanes' edge staging
  registers in a band above the edge banks. Revision B lowers its centre
  column by 12.96 um instead of 8.64. The global route ends 1 track over the
  20% reserve in revision A and 5 in revision B at the first route, 1 and 1
  after repair, against 26 and 37.
- Scan stitching cuts a chain where two flops of one clock domain lie over
  50 um apart in curve order.
- ``scripts/power_breakdown.py`` splits the power check's results by group,
  unit and cause (run 036).

Release runs
------------

Release 1.1 is commit 43ed3a3. Each revision's release run started from a
clean checkout of that commit beside the project's locked limits, which now
hold the testbench as well, and rebuilt the revision from the committed
files, its hand-off views included. The two ran one after the other, with no
other sign-off run beside them.

========  =========================  ==========================  =====
revision  command                    verdict                     run
========  =========================  ==========================  =====
A         ``make release-a``         SIGNOFF PASS, 30 passed     038
B         ``make release-b``         SIGNOFF PASS, 31 passed     039
========  =========================  ==========================  =====

Each target also ran that revision's equivalence proof and own checks, and
each of those passed. Revision B's frozen check compares it with the new
revision A database built in the same checkout. Both GDS files equal those
of run 037, on which run 040 mapped the DRC draws.

What is closed
--------------

- Power at the sign-off workload is 32.2% (A) and 32.1% (B) under release
  1.0.1: 70.1 and 69.6 mW against 103.4 and 102.5 mW, with every target of
  the specification met.
- Timing in both modes at SS and FF with the specification's uncertainties
  and derates: setup +26.8 and +31.4 ps, hold +8.8 and +8.3 ps.
- Insertion delay by the own check 307.9 ps (A) and 313.1 ps (B), under
  330 ps, and 293.9 / 299.8 ps of clock arrival at sign-off.
- Global route 1 (A) and 5 (B) tracks over the 20% reserve at the first
  route and 1 and 1 after repair, none over capacity, router clean.
- The bench, coverage (98.6% / 98.8%), mutants (100.0% / 90.0% at a release),
  the extra bench's checkers (22 clock gates, 15 index reads, three lanes),
  and both equivalence proofs, all again after the RTL change.
- Routing, LVS, IR drop (0.84% and 0.88%), revision B's frozen logic, pin
  order and utilization (62.44%), and the hand-off views as ``make
  handoff`` rebuilds them.
- The timing models agree with flat timing in a top in modes func and shift
  at SS, TT and FF within 0.70 ps on every port, with no port's hold more
  than 0.20 ps better than flat timing, and the abstract of each revision
  is placed, powered and routed in a top with all 592 pins reached (run
  037).

What is still open
------------------

- DRC has checked 307 of 459 windows (66.9%) of revision A and 275 of 405
  (67.9%) of revision B on the release GDS, with no violation: the release
  draws and five greedy seeds each (run 040). The rest of each die is not
  checked, and 87 (A) and 79 (B) windows are in no mapped draw.
- Revision B's first global route is at the limit of 5 tracks over the
  reserve.
- The fill reads of the candidate stores, the ungated registers, RVT cells
  and downsizing were not taken as power measures (run 037).
- The bench's idle rule for clock gates covers only the first eight gates
  it binds to (design review, finding G).
- The equivalence proof without the don't-care reading stays undecided, and
  mutants 94 and 99 survive (no output changes).
