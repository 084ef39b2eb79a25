Throughput over whole lane rounds
=================================

The workload's figure ``triangle_cycles`` was 437.8 cycles a level-5 block,
above the 1,300 / 3 = 433 that three lanes must reach, although every lane
finished a level-5 triangle in about 1,267 cycles. The block times on the
north port showed why. The lanes settle into a pattern that repeats once a
lane period, with three blocks bunched within about 230 cycles and a gap of
about 1,030 before the next three. The bench averaged the 20 intervals after
the first three blocks, which is not a whole number of rounds, so the figure
depended on where the window ended.

The bench now averages the newest whole rounds of ``LANES`` intervals and
fails when fewer than two are left. The RTL is unchanged.

=========================  ======================  ======================
figure                     before                  after
=========================  ======================  ======================
blocks used, intervals     3 to 23, 20             5 to 23, 18 (6 rounds)
triangle_cycles            437.8                   422.1
triangle_cycles_shared     451.7                   431.9
=========================  ======================  ======================

With eight lanes in a copy of the workload's stimulus, one round is left and
the run ends BENCH FAIL, as it should. The shared-edge workload has not quite
settled in its window. Its last four rounds alone give 424.3.

An RTL change that cut the lane's stall cycles was tried before the freeze
and not taken. A deeper target FIFO in the pass (12 words) and a slot of its
own for level 2's interior row took the stalls from 33 to 11 cycles a
triangle and the lane period from 1,267 to about 1,245 cycles, for 3,100
more cells (3.4%). The whole-round figure already meets 433 without it.

The goal ``bench_triangle_cycles`` stays pending, because the locked limit
is the six-lane 217.
