Bench and mutants at three lanes
================================

With the lane's hand-over and gated-reset faults fixed (commit 19492a7) and
the full-buffer case lengthened for three lanes (commit 5549696), all 15
bench items passed in the sign-off command's Verilator build, and the mutant
check passed both of its items in 462 s. The workload figure is 437.8 cycles
a level-5 block (the lane period is 1,267 cycles), and the shared-edge
variant 451.7.

The full-buffer case had failed at three lanes because the output buffer (7 W
blocks) and the lanes (two triangles each) held nearly all of its stream, so
the south port never refused beats before the stream ended. The check itself
was not changed.

Nine mutants survived; they are a known weakness of the bench and each needs
a better test:

===  ============================================================================
no.  survivor
===  ============================================================================
3    quantizer high clamp, ``room_up < code_max``, bit 0 stuck at 1
9    scoreboard full bit, write condition inverted
17   clock gate test enable stuck at 1 (the gate is held open)
25   fill cache word, ``target_word[6]`` inverted
90   scoreboard pending count, load event condition inverted
94   pass A best sum, bit 3 of the compare stuck at 1
98   lane ``stores_free``, ``wait_loads != 0`` stuck at 0
99   fill commit reset, constant bit inverted
110  lane wait count, load event slot compare stuck at 1
===  ============================================================================

Numbers 9, 90, 98 and 110 all touch the edge-slot waits: the cases never make
a store wait for a load long enough that a missed count changes a block. A
run with loads held back behind a stalled north port while the next store to
the slot is dispatched would reach them.
