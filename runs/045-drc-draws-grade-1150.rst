DRC draws of the 1.15 GHz grade
===============================

The grade's GDS is new, so its DRC draws were mapped and run as run 040 did
for release 1.1. Sign-off's drc check runs the deck on 92 of the die's 459
10 um windows (27 x 17) in each run, a fifth rounded up, and ``--seed N``
draws another set. Every draw here was mapped and run on the GDS of the
grade's layout of run 042, which the release run of release 1.2 rebuilt
with the same checksum:

==========  ====================================  ================================================================
layout      GDS                                   sha256
==========  ====================================  ================================================================
grade 1150  ``grade_1150/flow/final.gds``         f99b1549a6dc5b61022e2e6f79f25849e04099a4ab08db7f3571f5577982afeb
==========  ====================================  ================================================================

Revision A's and B's GDS files were rebuilt from this release's scripts
with release 1.1's checksums (331b9747... and 9e2e9293..., run 042), so
they keep run 040's coverage: 307 of 459 windows and 275 of 405.

Mapping the draws
-----------------

``signoff run signoff/parowan_dme_1150.toml --only drc [--seed N] -j 1 --out
probe_g_sN`` was stopped once it had cut its window files, and
``scripts/drc_windows.py --list`` gave each file's column and row. The
default draw and seeds 1 to 16 were mapped, four at a time on one core each,
in 201 to 256 s a draw. The draws are in ``runs/drc-draws-grade_1150.txt``.
The grade's default draw differs from revision A's in 4 of its 92 windows,
because the draw depends on the layout.

Greedy cover and full runs
--------------------------

``scripts/drc_windows.py runs/drc-draws-grade_1150.txt --greedy --first
probe_g_sdefault/drc --expect 92`` orders the seeds by the windows each adds
to the default draw. Two thirds of 459 is 306, so the first six seeds were
run in full with ``signoff run signoff/parowan_dme_1150.toml --only drc
--seed N -j 3``, four at a time on three cores each and then two, with no
release or other sign-off run beside them:

=========  =====  ========  ====================================  ========
draw       new    covered   result                                time
=========  =====  ========  ====================================  ========
default    92     92        the release run (run 044)
seed 2     70     162       PASS  drc  3 of 3 items passed        1,228 s
seed 11    54     216       PASS  drc  3 of 3 items passed        1,194 s
seed 12    38     254       PASS  drc  3 of 3 items passed        1,224 s
seed 1     29     283       PASS  drc  3 of 3 items passed        1,180 s
seed 4     22     305       PASS  drc  3 of 3 items passed        1,202 s
seed 9     18     323       PASS  drc  3 of 3 items passed        1,234 s
=========  =====  ========  ====================================  ========

Each full run's window files gave the same windows as its mapped draw.
With the release run's default draw, 323 of the 459 windows (70.4%) are
checked with no violation. The 17 mapped draws hold 370 windows; the other
89 are in no draw, and nearly every window wholly over an SRAM is among
them, as on revisions A and B. Seeds 8, 16, 10, 6, 14, 15, 5, 3, 7 and 13
add the remaining 47 mapped windows and were not run.

A first set of full runs on the grade's first layout (commit c2d464b) was
stopped when the disk filled: the mapping probes of release 1.1, kept since
run 040, had taken 39 GB. Those runs and the probes were deleted, and each
probe folder is now deleted once its windows are listed.
