Index assertions for the lane's array reads
===========================================

Synthesis warns of fifteen reads in the lane whose index type reaches past
the end of the array (synthesis warns of each). Simulation gives x there and the netlist any
value, and the equivalence proof takes the reference's x as don't-care, so
each index must be in range in every cycle in which the read's value is
used. The specification now lists the reads, the cycle in which each value
is used and the reason its index stays in range (section Array reads at the
index bounds). The RTL is unchanged.

Each read has a checker, ``dme_index_check`` in ``tb/dme_index_checks.sv``,
bound into its lane module. In every cycle of the module's clock in which
the value is used, after the first reset, it asserts that the index lies in
the array's range and counts the cycle. The counts go through the bench's
package (``tb/dme_bench_pkg.sv``), and the bench prints them before its
verdict. In the two workload cases a count of zero fails the run.

The sign-off command's design check does not let the bench itself bind into
the design. With the checkers among the bench's files it failed
``bench/inside`` ("17 places where the bench reaches inside the design",
the fifteen index checkers and the two of run 015). So the bench of
``design.json`` holds only the package and the bench, and the sign-off
configuration runs the same bench with the checkers as an extra bench
(``[[extra_bench]]``, the same twelve runs). The command's coverage and
mutant checks run it, but its bench check does not, and at a release an
extra bench does not count.

What was run
------------

- ``signoff run signoff/parowan_dme.toml --only design,bench,coverage``:
  design 14 of 14, bench 15 of 15 in 26 s, coverage 3 of 3 in 28 s (98.6% of
  lines and 98.8% of branches, as before). The coverage check ran all twelve
  runs of the extra bench on the RTL, and each ended with BENCH PASS.
- The extra bench, built in Verilator with the options of the command's
  bench check, over all twelve runs: every run passed, 0.9 s of simulation
  in all, the longest run (edges) 0.32 s. The bench of ``design.json`` took
  1.0 s.
- 40 more runs of the reset case from random starts (Verilator seeds 18 to
  291, bench seeds 1 to 5): no checker fired during or after reset.
- One bad input for each read, each in a scratch copy, run with Verilator's
  error limit raised so that every failure was printed. Each checker failed.

Use counts
----------

Cycles in which each value was used with its index in range, summed over the
three lanes:

===  =====================  =============  ========  ===============  ======  ===============
no.  read                   array          workload  workload_shared  edges   all twelve runs
===  =====================  =============  ========  ===============  ======  ===============
1    dme_lane_pass.sv:410   fifo_head      26,784    26,784           85,014  261,770
2    dme_lane_pass.sv:725   zero_error     360       360              2,535   6,078
3    dme_lane_fill.sv:155   pointer_word   6,216     6,216            18,596  57,493
4    dme_lane_fill.sv:156   pointer_lane   6,216     6,216            18,596  57,493
5    dme_lane_fill.sv:420   c1_grid        3,600     3,600            11,157  35,105
6    dme_lane_fill.sv:427   c1_store       12,240    12,240           38,112  119,714
7    dme_lane_fill.sv:431   winners        3,600     3,600            11,157  35,105
8    dme_lane_fill.sv:516   line           26,064    26,064           79,944  249,591
9    dme_lane_drain.sv:253  shifts         2,232     2,232            8,164   23,243
10   dme_lane_drain.sv:426  stored         504       504              2,928   6,993
11   dme_lane_edges.sv:250  stage_image    60        63               1,017   1,362
12   dme_lane_edges.sv:164  store_reverse  140       147              707     1,239
13   dme_lane_edges.sv:196  store_slot     20        21               339     454
14   dme_pkg.sv:137         slot_words     2,764     2,766            9,823   29,728
15   dme_lane.sv:749        ctx_desc       498       928              4,858   7,213
===  =====================  =============  ========  ===============  ======  ===============

Reads 11 to 13 are not used in the mixed, fill and both random-start runs,
which store no edge, and read 15 is not used in those and the reset run,
which load none.

Bad inputs
----------

Each change was made in a scratch copy, never in ``rtl/``:

==========  ==========================================================  ==========  ===============================================
read        change                                                      run         first failure
==========  ==========================================================  ==========  ===============================================
1           ``c_lane`` 5 at lane 2 of a level-3 interior word           workload    read 1: index 5 outside 0 to 4
2           checker's condition without ``select_group != 3``           workload    read 2: index 3 outside 0 to 2
3, 4        ``w_point_level`` 7 at row 3, position 2 of lattice 4       workload    reads 3 and 4: index 7 outside 2 to 4, and
                                                                                    read 6, which the wrong lane then reaches
5           ``c1_lane`` 6 for a commit at lane 3                        workload    reads 5 and 6: index 6 outside 0 to 4
6           ``c1_lane`` 6 for a plain read at lane 3                    workload    read 6: index 6 outside 0 to 4
7           ``c1_level`` 6 for a commit of lattice level 4              workload    read 7: index 6 outside 1 to 5
8           ``read_slot_first`` 3 in level-4 interior row 2             workload    read 8: index 3, 0 outside 0 to 2, 0 to 15
8           checker's condition without the corner                      workload    read 8: index 0, 31 outside 0 to 2, 0 to 15
9           the drain's level 6 for level-5 triangles                   workload    read 9: index 6 outside 1 to 5
10          checker's condition without ``d4_edge != 3``                workload    read 10: index 3 outside 0 to 2
11          ``send_word`` runs to 3 before the state leaves SEND        edges       read 11: index 3 outside 0 to 2
12, 13      ``stage_edge`` 3 for edge 1                                 edges       reads 12 and 13: index 3 outside 0 to 2
14          a context's level 6 for level-4 triangles                   mixed       read 14: index 6 outside 0 to 5
15          ``load_edge`` 3 for edge 1                                  edges       read 15: index 3 outside 0 to 2
==========  ==========================================================  ==========  ===============================================

Reads 2 and 10 are guarded in the statement that reads them, so no index can
leave the range while the guard holds, and their bad input drops the guard
from the checker's condition. Read 8's position check was seen to fail in the
same way, since the only out-of-range position comes at a corner, where the
value is not used. The zero-count rule was seen to fail too: with read 13's
condition held low the workload run ended "ERROR ... index read 13 was never
used" and BENCH FAIL.

What was not run
----------------

The mutant check, the netlist simulations and the equivalence check were not
run. On a netlist the lane modules are gone, so the index checkers are not
bound there, and the bench says so. The checkers cover the fifteen reads that
synthesis names and only the inputs that the twelve runs drive.
