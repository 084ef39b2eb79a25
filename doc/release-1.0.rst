Parowan-DME release 1.0
=======================

Release 1.0 holds both revisions of the block. Revision A is the
262.656 x 164.160 um outline of the frozen RTL, and revision B is its ECO,
262.656 x 147.690 um, which cedes the north tenth of the height. ``make
release`` builds both from a clean checkout and runs sign-off with the release
bars on each, with their equivalence proofs and own checks. The figures of
each target are in the README's status section, and the integration notes
(``doc/integration.rst``) describe the hand-off views.

Release runs
------------

Release 1.0 is commit 30df662. Each revision's release run started from a
clean checkout of it, beside the project's locked limits, and rebuilt the
revision from the committed files, its hand-off views included:

========  =========================  ==========================  =====
revision  command                    verdict                     run
========  =========================  ==========================  =====
A         ``make release-a``         SIGNOFF PASS, 30 passed     029
B         ``make release-b``         SIGNOFF PASS, 31 passed     028
========  =========================  ==========================  =====

Together the two targets do the work of ``make release``. Each also ran
that revision's equivalence proof and own checks, and each of those passed.
Revision A's first release run at this commit was killed by the kernel for
want of memory while both revisions' sign-off runs shared the machine (run
028), so it was run again alone (run 029). Revision B has one more check
than revision A, the frozen check against revision A's routed database. The
first release run of the previous commit, c19c8a3, failed only in the
rebuilt check, on the order of eight derate lines in the hand-off SDC files
(run 027), which the release commit writes sorted.

What is closed
--------------

- The function, from the specification and its reference model: the design's
  own bench passes all twelve runs at RTL and on the netlists, coverage is
  above 90% of lines and branches, and the mutant check catches every mutant
  that changes an output.
- Timing in both modes at SS and FF with the specification's uncertainties
  and 5% OCV, the port budgets, clock skew and insertion delay, slew,
  capacitance and fanout, for both revisions.
- Routing with no router violation, signals on M2 to M7 and the supply on M8
  and M9, LVS against the database, and static IR drop under 2% a rail with
  the bump feed points of each die.
- Equivalence of each revision's final netlist to the RTL in mode func,
  proved by sign-off and by the equivalence tool, and revision B's frozen
  logic and pin order against revision A's routed database.
- Revision B's own targets: north pins in the same order and spacing on the
  new edge, south and west pins in place, macros in R0 or MY, utilization
  62.10% by the specification's definition, insertion delay 314.0 ps and no
  SLVT cells.
- The hand-off views of both revisions (GDS, DEF, netlist, SPEF and Liberty
  at SS, TT and FF, abstract LEF, SDC of each mode), rebuilt by ``make
  handoff`` and compared with the committed ones by sign-off.

What is open
------------

- Equivalence without the don't-care reading of the reference's unknowns was
  undecided after an hour, and again after 72 minutes with registers that
  the reset leaves unset chosen after it (run 022). The proofs that pass
  read an x of the reference as don't-care, because fifteen array reads in
  the lanes can index past the array's end in their index type's range.
- DRC is sampled. Four draws checked 265 of revision A's 459 windows with no
  violation (run 021), and the release run's own draw of 92 windows, which
  may overlap them, was clean too (run 029). The other windows, among them every window wholly over
  an SRAM, are not checked, and revision B is checked only by the draws of its
  own sign-off runs.
- Global routing ends a few tracks over the 20% reserve that the layout holds
  back for the detailed router: 2 in revision A (run 018) and 3 in revision B
  (run 025), none over the full capacity. Detailed routing is clean in both.
- Mutants 94 and 99 survive. Neither changes an output (run 015).
- The views-in-top check (``make check-views-in-top``, run 030) fails its
  2 ps tolerance on both revisions and is listed in ``signoff/pending``. It
  was written after the release commit and is not part of ``make release``.

Known weaknesses
----------------

- The SRAMs have typical-only Liberty views, used at every corner with a 10%
  derate, and an assumed 2 mW each for IR drop. Every figure through an SRAM
  is an estimate, in the views as well.
- The SRAMs are empty cells in the GDS, because the kit has no layout for
  them. Sign-off reads them as their LEF pins.
- In a top of two blocks, the timing models differ from flat timing by up
  to 7.1 ps (revision A) and 3.5 ps (revision B) on a port group's worst
  slack, and read the north outputs' hold at FF up to 4.5 and 2.1 ps
  optimistic (run 030). The top should time those ports flat. The input
  check arcs hold the constraints' 5% derate, while the clock-to-output
  arcs hold none. The abstract and the supply have not been tried in a
  placed top.
- The fifteen index assertions and the lane cycle and gate checks run in an
  extra bench bound inside the design. A release does not count it, so they
  back the coverage and mutant figures of the whole runs, not the release.
- The port check of a level-5 triangle's latency (run 024) holds only for a
  triangle that starts an idle lane. A change of the dispatch, the ingest
  buffers or the packer's latency moves its bound.
- The three SPEF files of each revision hold one extraction, since the kit
  has one set of extraction rules.
