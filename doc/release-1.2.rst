Parowan-DME release 1.2
=======================

Release 1.2 adds a 1.15 GHz grade of revision A for the builder's faster
part, signed off beside revisions A and B. The grade has revision A's RTL,
netlist, outline, pins and macro places, and meets 869 ps with SLVT cells on
the paths that needed them, 3.20% of its cells. Revisions A and B are those
of release 1.1, rebuilt to the same GDS files. The function, the interface,
the cycle behavior and the testbench are unchanged.

What changed since 1.1
----------------------

- A third configuration, ``signoff/parowan_dme_1150.toml``, with the locked
  limits of the grade (869 ps; south 565, north 393 and west 434 ps; the
  rest as revision A). The constraints take the grade from a table, so each
  configuration reads the same files.
- The layout scripts take the grade as settings (``SPEED_GRADE=1150``,
  ``flow/settings_1150.tcl``): the cell flavours in use, SLVT fill, and the
  fast cells that a swap repair may use after each LVT repair. Revision A's
  and B's settings name no fast cells, so their layouts are unchanged.
- Release 1.1's revision A at 869 ps missed by 62.9 ps on 2,321 ends, all
  paths of 20 to 30 cells in the lanes and the dispatch scoreboard with at
  most 19 ps of wire (run 041). Faster cells closed every class, so the RTL
  did not change.
- The grade's layout (run 042): every repair in LVT, then SLVT swaps on the
  paths that still fail, clock gates aside. A first layout that let every
  repair use SLVT put 9,140 cells in SLVT, 745 clock gates among them, and
  was replaced (design review, finding H).
- New own checks: the grade's outline, rows, pins and macros against
  revision A's (``check-grade-floorplan``, with its self-test), and the worst
  path of each class with its cell and wire delay (``path-classes``).
- The grade's hand-off views, integration notes and review cases, and its
  early steps in CI.

Release runs
------------

Release 1.2 is commit 124135a. The release runs started from a clean
checkout of that commit beside the project's locked limits and
rebuilt each configuration from the committed files, its synthesis, layout
and hand-off views included, one after the other with no DRC run beside
them.

==============  ========================  ==========================  =====
configuration   command                   verdict                     run
==============  ========================  ==========================  =====
1.15 GHz grade  ``make release-1150``     SIGNOFF PASS, 30 passed     044
revision A      ``make release-a``        SIGNOFF PASS, 30 passed     046
==============  ========================  ==========================  =====

The grade's target also ran its equivalence proof and own checks, and each
of those passed. Its GDS equals that of run 042 (sha256 f99b1549...), on
which run 045 mapped and ran the DRC draws.

Revision A's run, in the same checkout after the grade's, passed with its
equivalence proof and own checks, and built a GDS with release 1.1's
checksum (331b9747..., run 046). Revision B was not run again, for lack of
time in the session. Its RTL, netlist and layout do not change: the layout scripts of
this release rebuild its GDS with release 1.1's checksum (9e2e9293..., run
042), and the constraints resolve to the same values, so its release run of
release 1.1 (run 039, SIGNOFF PASS with 31 checks) stands, and so does run
040's DRC coverage of both revisions.

What is closed
--------------

- The grade meets 869 ps in both modes: setup +13.9 ps at SS, hold +8.6 ps
  at FF, against an aim of +10 ps, with every target of the specification
  met.
- SLVT share 3.20% of cells (limit 25%), clock gates and hold buffers LVT.
- Insertion delay by the own check 334.8 ps (limit 380 ps), 319.1 ps of
  clock arrival at sign-off.
- Global route 3 tracks over the 20% reserve at the first route and 2
  after repair, none over capacity, router clean.
- Power 75.2 mW at the bench's workload, IR drop 0.87%.
- DRC: 323 of the grade's 459 windows (70.4%) checked in seven draws with
  no violation (runs 044 and 045).
- The grade's views pass both top checks: models within 0.70 ps of flat
  timing, hold at most 0.10 ps optimistic, and 592 of 592 pins reached in a
  placed top (run 043).
- The function, the interface, the cycle behavior and the testbench are
  those of release 1.1: the RTL did not change, and the bench, coverage,
  mutants and the extra bench ran again in the grade's release run.

What is open
------------

- DRC covers 70.4% of the grade's windows, 66.9% of revision A's and 67.9%
  of revision B's, not every window. The windows in no mapped draw, among
  them nearly every window wholly over an SRAM, are checked by no run.
- The grade's clock arrives about 25 ps later than revision A's (313.0
  against 288.3 ps mean at SS), since its tree was built on a placement
  sized for 869 ps. A top that takes either part balances its clock to the
  part it places (integration notes).
- Revision B's release run is release 1.1's (run 039). Its GDS rebuilt
  from this release's scripts has the same checksum (run 042), but no
  release run of revision B started from commit 124135a.
- CI (``make ci``) passed on a clean clone of commit 124135a, 23 of 23
  steps in 2,921 s, with the grade's lock, placement, placed timing,
  floorplan and early sign-off among them; the grade's whole run stays out
  of CI.
- The items left open by release 1.1 stay open: revision B's first global
  route at exactly 5 tracks over the reserve, the bench's clock-gate idle
  rule (design review, finding G), equivalence without the don't-care
  reading, mutants 94 and 99, the power measures not taken, and views not
  tried with top wires or other derates.
