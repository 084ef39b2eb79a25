DRC draws on the release 1.1 GDS
================================

Sign-off's drc check runs the deck on a fifth of the die's 10 um windows,
rounded up: 92 of revision A's 459 (27 x 17) and 81 of revision B's 405
(27 x 15). ``--seed N`` draws another set, and the draw depends on the
layout as well as the seed, so the draws of run 033 do not hold for release
1.1. Every draw here was mapped on the GDS of the release 1.1 layouts:

==========  ====================  ================================================================
revision    GDS                   sha256
==========  ====================  ================================================================
A           ``flow/final.gds``    331b9747747b5ca52f81999b533d50d44cd87a814d75e234aee14c8523ef49ff
B           ``revb/final.gds``    9e2e92938fd7253c07f812c70f0f2b1162d016287e5f7f4179a9e74011187c65
==========  ====================  ================================================================

Revision A's release run (run 038) rebuilt a GDS with the same checksum, and
its draw equals the default draw mapped here.

Mapping the draws
-----------------

As in run 033, ``signoff run CONFIG --only drc [--seed N] -j 1 --out
probe_R_sN`` was stopped once it had cut its window files, and
``scripts/drc_windows.py --list`` gave each file's column and row
(``--columns 27 --rows 15`` for revision B). The default draw and seeds 1 to
16 were mapped for each revision, three at a time on one core each, in 200
to 290 s a draw; the mapping found every window file in one column and row.
The draws are in ``runs/drc-draws-revision_a.txt`` and
``runs/drc-draws-revision_b.txt``.

Greedy cover
------------

``scripts/drc_windows.py runs/drc-draws-revision_a.txt --greedy --first
probe_a_sdefault/drc --expect 92`` (and the same for revision B with its
grid) orders the seeds by the windows each adds to the default draw:

=====================  ===========  ==========  ==========  ===========  ==========
revision A             new          covered     revision B  new          covered
=====================  ===========  ==========  ==========  ===========  ==========
default                92           92          default     81           81
seed 2                 71           163         seed 3      64           145
seed 11                52           215         seed 6      50           195
seed 4                 37           252         seed 12     36           231
seed 1                 30           282         seed 4      26           257
seed 12                25           307         seed 11     18           275
seed 9                 17           324         seed 2      12           287
seed 8                 12           336         seed 8      11           298
seed 10                8            344         seed 5      10           308
seed 15                7            351         seed 16     6            314
seed 6                 6            357         seed 14     5            319
seed 5                 4            361         seed 10     3            322
seed 14                3            364         seed 1      2            324
seed 16                3            367         seed 13     1            325
seed 13                2            369         seed 9      1            326
seed 3                 2            371
seed 7                 1            372
=====================  ===========  ==========  ==========  ===========  ==========

The 17 draws hold 372 of 459 windows (81.0%) in revision A and 326 of 405
(80.5%) in revision B; seeds 7 and 15 add nothing in revision B. Two thirds
of a die is 306 windows in A and 270 in B, which the default draw and the
first five seeds of each list reach: 307 in A (seeds 2, 11, 4, 1, 12) and
275 in B (seeds 3, 6, 12, 4, 11).

Windows that no draw holds
--------------------------

We compared each window with the SRAM boxes of the final DEFs (sizes from
the kit's LEF files). As in run 033, a window is drawn less often the more
of it lies over an SRAM, which has no layout in the GDS:

=======================  =========  =========  =========  =========
SRAM share of a window   A windows  A drawn    B windows  B drawn
=======================  =========  =========  =========  =========
none                     289        280        240        235
under 50%                80         69         78         73
50 to 90%                58         21         55         16
90% to under all         8          0          11         1
all                      24         2          21         1
=======================  =========  =========  =========  =========

Full runs
---------

No seed beyond the release runs' own draws was run in full on these GDS
files in this run, so the windows checked are the release draws: 92 of 459
in revision A (run 038, no violation) and 81 of 405 in revision B (run
039). The greedy seeds above are the ones to run next, each with its own
``--out``, four at a time and with no release run beside them.
