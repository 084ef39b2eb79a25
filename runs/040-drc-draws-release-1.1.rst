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

Each window was compared with the SRAM boxes of the final DEFs (sizes from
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

Once both release runs had ended, the greedy seeds were run in full on the
same GDS files in the checkout that built them (checksums checked before
each run), ``signoff run CONFIG --only drc --seed N -j 3`` with its own
``--out``, four at a time on three cores each and with nothing else on the
machine. Each run's draw equals the one mapped above.

========  =====  ==================================  ======  ==========================
revision  seed   result                              time    windows checked with the
                                                             release draw
========  =====  ==================================  ======  ==========================
A         2      drc PASS, 0 violations (83,480      1,522   163 of 459
                 markers in 19 rules that stock      s
                 blocks break too)
A         11     drc PASS, 0 violations (79,651)     1,473   215 of 459
A         4      drc PASS, 0 violations (82,558)     1,405   252 of 459
A         1      drc PASS, 0 violations (80,855)     1,405   282 of 459
A         12     drc PASS, 0 violations (82,344)     1,372   307 of 459 (66.9%)
B         3      drc PASS, 0 violations (75,625)     1,323   145 of 405
B         6      drc PASS, 0 violations (76,151)     1,365   195 of 405
B         12     drc PASS, 0 violations (74,958)     1,317   231 of 405
B         4      drc PASS, 0 violations (76,673)     1,276   257 of 405
B         11     drc PASS, 0 violations (75,487)     1,282   275 of 405 (67.9%)
========  =====  ==================================  ======  ==========================

With the release runs' own draws (runs 038 and 039), 307 of revision A's 459
windows (66.9%) and 275 of revision B's 405 (67.9%) are checked, with no
violation, which is over two thirds of each die. Seeds 12 (A) and 11 (B)
ran last, two at a time. The windows that no mapped draw holds (87 in A,
79 in B) are not checked by any run.
