Checks for mutant survivors 17 and 25
=====================================

Run 007 left numbers 17 and 25 as survivors because neither changes a block
on the north port. Number 17 holds lane 1's clock-gate test enable at 1, so
the lane's gated clock runs while the lane is idle. Number 25 inverts bit 6
of the fill's cached target word, so the cache never hits and every commit
reads its target word again, which costs the lane cycles. Two checks in
``tb/dme_lane_checks.sv`` now see them. Like the index checkers of run 014
they are bound into the design, so they run in the extra bench of the
sign-off configuration and not in the bench of ``design.json``. The RTL and
the mutant draw are unchanged.

Gate check
----------

``dme_gate_check`` is bound to the clock gate cell (``ICGx2_ASAP7_75t_L``),
so it checks the three lanes' gates and the packer's, and it also binds in
a netlist. It reads the cell's enable at each rising clock edge, before any
register moves, which is the value that the latch holds, and fails the run
if the gated clock rises in a cycle in which the enable is low while the
bench drives mode func (``test_mode`` and ``scan_en`` 0). In a lane the
enable is ``busy || busy_q || bus_hit || rst``, so a lane is idle when it holds
no triangle, has no payload word in its beat FIFO, stages and reads back no
stored edge, runs no drain, did none of this in the cycle before, gets no bus
beat and is not in reset. The specification gives this rule (section
Clocking). In the workload run the gates held back these edges while idle:
packer 9,083, lane 0 1,570, lane 1 1,575 and lane 2 1,061. A workload run in
which a gate is never idle fails.

Lane cycle check
----------------

``dme_lane_cycles`` is bound into each lane. It counts each triangle from
the cycle of ``triangle_start`` to the cycle of its ``drain_done``, less the
cycles in which the lane waits for another unit, and fails the run when a
level-5 triangle takes more than the specification's figure (section Lane
pipeline and budget). The budget's total of 1,290 cycles leaves 21 cycles of
margin, more than mutant 25 costs, so the real design was measured first and
its figures added to that section:

========================================  ======  ======
part                                      D kept  W kept
========================================  ======  ======
start to the end of the passes            1,155   1,155
end of the passes to the packer's grant   2       2
drain, from the grant                     107     112
total                                     1,264   1,269
========================================  ======  ======

Every level-5 triangle took exactly these figures in all twelve runs, 24 in
the workload run and 68 in the edges run. The passes are 4 cycles of set-up,
1,116 vertices, 5 cycles of turnaround, 24 cycles in which a vertex waits for
its endpoints and 6 after the last vertex. In each workload case every lane
must drain a level-5 triangle.

Mutants by hand
---------------

Both mutants were made from run 007's description as patches, which are
kept as bad inputs: ``tests/cases/gate_test_enable_lane1.patch`` and
``tests/cases/fill_cache_word_lane2.patch``. Each was applied to a copy of
``rtl/`` and run in Verilator with the options of the command's bench check:

==========  =====================  ===================  ===============================================
mutant      bench of design.json   extra bench          first failure in the workload run
==========  =====================  ===================  ===============================================
none        12 of 12 pass          12 of 12 pass
17          12 of 12 pass          12 of 12 fail        lane 1: the gated clock ran while its enable
                                                        was low in mode func
25          12 of 12 pass          10 of 12 fail        lane 2: a level-5 triangle kept in W took
                                                        1275 cycles, more than 1269
==========  =====================  ===================  ===============================================

Number 17 fails at the second clock edge of every run, before reset reaches
the lanes, and with the error limit raised it failed at 1,576 edges of the
workload run, against the 1,575 idle edges of lane 1 in the real design. Number 25 adds 6
cycles to lane 2's passes (1,161 instead of 1,155), which shows as 1,275 for
W and 1,270 for D. The errors and reset runs give lane 2 no complete level-5
triangle, so they pass. The workload took 11,967 cycles against 11,919, as
in run 007.

What was not run
----------------

The command's mutant check was not run. It runs the extra bench too, but on
a flattened netlist with no lane modules, so the lane cycle check does not
bind there and number 25 will stay a survivor. The gate check binds to the
gate cells that the flattened netlist keeps, so number 17 should be caught,
which that run must confirm. An extra bench does not count at a release, so
there both stay survivors. Numbers 94 and 99 are unchanged. The lane figures
hold only for level-5 triangles, and the netlist simulations were not run.
