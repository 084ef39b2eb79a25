DRC over every window of the release GDS
========================================

Sign-off's drc check runs the deck on a fifth of the die's 10 um windows,
rounded up: 92 of revision A's 459 windows (a grid of 27 x 17) and 81 of
revision B's 405 (27 x 15 on its 262.656 x 147.690 um die). ``--seed N``
draws another set. The draw depends on the layout as well as the seed:
seed 1 drew 11 of its 92 windows differently on revision A's previous GDS.
So the draws of run 021 were not reused, and every draw here was taken on
the release GDS of layout d61f65b (run 032):

==========  ====================  ================================================================
revision    GDS                   sha256
==========  ====================  ================================================================
A           ``flow/final.gds``    b18f71e25e43847b66a9c78ba9bc2d45c2e2da281a2356d3e007e81f31167a66
B           ``revb/final.gds``    d8c92263977997a2d8da2c4a36d8f0e54c9e680d478db62ba685625110d1c270
==========  ====================  ================================================================

The plan was to map the draws of enough seeds that no new window turned
up, run in full the few seeds that together hold every window drawn, and
so check every window that the check can draw. The mapping got part of
the way. None of the full runs finished, so no window beyond the default
draws was checked.

Mapping the draws
-----------------

Each draw was mapped as in run 021. ``signoff run CONFIG --only drc
[--seed N] -j 1`` was stopped once it had cut its window files, and
``scripts/drc_windows.py --list`` gave each file's column and row (``--columns
27 --rows 15`` for revision B). A run took 150 to 580 s to cut its windows
and the mapping another 80 to 300 s, on one core each. The seed 1 draw of
revision A was mapped from the window files of its full run.

The default draw and seeds 1 to 16 were mapped for each revision. The
plan was to go on until 12 seeds in a row added no window, but seed 16 still
added 3 windows in each revision (in seed order), so the union below is
not every window that some seed can draw. Several starts of seeds 11 and
12 were stopped before they had cut their windows, because the machine ran
short of memory, and were started again. The draws are in
``runs/drc-draws-revision_a.txt`` and ``runs/drc-draws-revision_b.txt``.

Greedy cover
------------

``scripts/drc_windows.py FILE --greedy --first probe_a_default/drc
--expect 92`` orders the draws by the windows each adds to the default
draw. ``--first`` may now be given more than once, for runs already
checked. For revision B the grid options are added as above.

=====================  ===========  ==========  ==========  ===========  ==========
revision A             new          covered     revision B  new          covered
=====================  ===========  ==========  ==========  ===========  ==========
default                92           92          default     81           81
seed 2                 74           166         seed 2      66           147
seed 11                50           216         seed 9      47           194
seed 4                 38           254         seed 7      39           233
seed 5                 30           284         seed 4      25           258
seed 3                 20           304         seed 3      20           278
seed 8                 17           321         seed 8      12           290
seed 15                12           333         seed 12     10           300
seed 1                 9            342         seed 1      7            307
seed 12                6            348         seed 15     5            312
seed 10                4            352         seed 11     3            315
seed 16                4            356         seed 16     3            318
seed 14                3            359         seed 5      2            320
seed 6                 2            361         seed 6      1            321
seed 9                 2            363         seed 10     1            322
seed 13                1            364         seed 14     1            323
=====================  ===========  ==========  ==========  ===========  ==========

Seeds 7 (A) and 13 (B) add nothing. The other 15 seeds of each revision
are needed to cover the union, 364 of 459 windows (79.3%) in A and 323 of
405 (79.8%) in B. The first four seeds after the default draw hold 284
windows (A) and 258 (B).

Full runs
---------

A full run checked a window in 1 to 2.5 minutes, depending on the
window and on the load, so a full run of one seed takes two to four hours.
Four runs of revision A were started:

=========  ================================  ===============  ==================================
seed       started after mapping             window reports   end
=========  ================================  ===============  ==================================
1          nothing (started first)           42 of 92         ended by the kernel, out of memory
2          seeds 1 to 4 and 6                16 of 92         ended by the kernel, out of memory
4          seeds 1 to 6                      10 of 92         stopped to free memory
5          seeds 1 to 6                      10 of 92         stopped to free memory
=========  ================================  ===============  ==================================

Seeds 2, 4 and 5 were the best three after the default draw and seed 1
among the draws mapped when they were started, and later draws changed
the order (table above). The release sign-off of both revisions ran on
the same machine at the time. Its free memory fell to nothing, and the
kernel ended several processes, seeds 1 and 2 among them. A stopped run
gives no verdict, so none of these windows is counted as checked, and no
violation was found or ruled out. No full run of revision B was started.

Windows checked
---------------

Once revision A's release run had ended, full runs went on beside revision
B's release run with three cores each (``-j 3``), in the checkout of the same
layout, marked to be the first that the kernel ends:

==========  =====  ===========================================  ======================================
revision    seed   result                                       windows checked with the default draw
==========  =====  ===========================================  ======================================
A           2      drc PASS, 0 violations (85,184 markers in    166 of 459 (36.2%)
                   the 19 rules that stock blocks break too),
                   2,007 s
A           11     drc PASS, 0 violations (82,351 markers),     216 of 459 (47.1%)
                   1,465 s
B           2      drc PASS, 0 violations (78,357 markers),     147 of 405 (36.3%)
                   3,717 s
==========  =====  ===========================================  ======================================

Together with the release sign-off's default draws (run 034 for revision
A, whose draw equals the mapped default draw, and run 035 for revision B),
the dies are checked on 216 of 459 windows (47.1%) in revision A and 147 of
405 (36.3%) in revision B, with no violation. The other greedy seeds (A: 4,
5, 3, 8, 15, 1, 12, 10, 16, 14, 6, 9, 13; B: 9, 7, 4, 3, 8, 12, 1, 15, 11,
16, 5, 6, 10, 14) are not run.

Windows no seed drew
--------------------

The final DEFs place the SRAMs, which have no layout in the GDS, and each
window was compared with their boxes (sizes from the kit's LEF files).
The windows that lie wholly over an SRAM are the same 24 in both
revisions: column 9 over the east edge-table bank (rows 5 to 12 in A,
4 to 11 in B), columns 12 to 14 over the output buffer (rows 9 to 12 in
A, 8 to 11 in B) and column 20, rows 2 to 5, over lane 1's grid buffer.
Seed 14 drew one of them in A (12,11) and seed 12 one in B (20,5). No
draw held any of the 8 windows that lie over lane 0's or lane 2's grid
buffer for 94 or 95% of their area (columns 1 and 25, rows 2 to 5).

=======================  =========  =========  ===================  =========  =========  ===================
SRAM share of a window   A windows  A drawn    A draws a window     B windows  B drawn    B draws a window
=======================  =========  =========  ===================  =========  =========  ===================
none                     289        280        4.48                 235        229        4.62
under 50%                80         63         2.83                 86         77         2.94
50 to 90%                58         20         0.74                 52         16         0.71
90% to under all         8          0          0                    8          0          0
all                      24         1          0.04                 24         1          0.04
=======================  =========  =========  ===================  =========  =========  ===================

In these draws a window is drawn less often the more of it lies over an
SRAM. Of the windows that no draw held, 23 in each revision lie wholly
over an SRAM and 63 (A) and 53 (B) partly, most of them in the columns of
the lanes' macros at the die's east and west edges (columns 0, 1, 25 and
26) and of the west edge-table bank (columns 6 and 7, 86%). The other 9
(A) and 6 (B) lie over no SRAM and are simply not drawn yet in 17 draws:

- A: 0,15 0,16 7,0 8,0 11,0 14,0 14,1 15,16 26,0
- B: 2,14 7,0 10,14 11,0 14,0 14,1

Script change and self-test
---------------------------

``--first`` of ``scripts/drc_windows.py`` takes several runs. ``--greedy``
refuses a list in which a run draws a window twice (exit 1, ``window 1,0
drawn twice by probe_a_s2/drc``, on a copy of seed 2's list with its first
window repeated) and a run given twice to ``--first`` (exit 1).

Not run
-------

The full runs of every greedy seed but revision A's seeds 2 and 11 and
revision B's seed 2, and the mapping of seeds from 17 on. The rule of 12 seeds in a row without a new
window was not reached for either revision. To go on, the seeds of the
tables above can be run in full in that order, ``signoff run
signoff/parowan_dme.toml --only drc --seed N`` (and
``signoff/parowan_dme_revb.toml`` for B), on a machine with about 3 GB of
memory free for each run.
