Port check for mutant survivor 25
=================================

Number 25 of the mutant draw inverts bit 6 of lane 2's cached target word in
the fill (``dme_lane_fill.sv:236``), so the cache never hits and every commit
reads its target word again. The blocks stay the same, and run 015 measured
lane 2's passes at 1,161 cycles instead of 1,155. Run 015 caught it only with
the lane cycle check, which is bound into ``dme_lane``. The mutant check reads
the RTL with Yosys, flattens it and writes one netlist that holds every drawn
mutant, chosen at run time by ``+signoff_mutant=N``, and compiles both benches
against it. That netlist has no lane modules for the check to bind to, so the
command's first run on the unchanged tree left number 25 a survivor. A release
counts only the bench of ``design.json``, so that bench needed a check of its
own at the ports. The RTL and the draw are unchanged.

Check
-----

The specification (section Lane pipeline and budget) now gives the time from
a level-5 triangle's last south beat to its first north beat when the triangle
starts an idle lane, the packer is free when it asks and ``n_ready`` is high.
That time is 12 + 1,157 + 5 = 1,174 cycles: 12 to write the last grid words and
start the lane, 1,157 from the start to the packer's grant as in the lane
table, and 5 for the header word to reach the north port. A wait of any kind
only makes it longer, so the check is an upper bound that the real design
meets exactly.

The mixed case now ends, after a drain, with 2 x LANES - 1 level-5 triangles,
each followed by 30 idle cycles. The dispatch then gives two to each lane from
lane 0 up, so the first, third and fifth each start a lane of their own
(lanes 0, 1 and 2). Each of these asks for the packer about 400 cycles after
the one before it, long after that drain of about 110 cycles has ended. A new
stimulus operation (9, timed) names such a triangle by its tag after its last
beat. The bench takes the cycle of that beat and of the block's first north
beat, and fails the run when the difference is above 1,174 or the block never
comes.

Results
-------

Both mutant runs used the same draw, and only number 25 changed its verdict.

==========================  =============================  =============================
item                        before                         after
==========================  =============================  =============================
bench, twelve runs          12 of 12 pass                  12 of 12 pass
mixed run                   6,301 cycles                   9,380 cycles
workload run                11,919 cycles, figure 422.1    11,919 cycles, figure 422.1
mutants, all                29 of 30 (96.7 %), 28 by the   30 of 30 (100 %), 29 by the
                            design's bench (93.3 %)        design's bench (96.7 %)
mutants, control            18 of 20 (90 %)                18 of 20 (90 %)
survivors                   25, 94, 99                     94, 99
mutant check                952 s                          749 s
==========================  =============================  =============================

The three timed triangles came out at exactly the bound on the real design:

.. code-block:: text

   triangle 300041 alone in its lane: first north beat 1174 cycles after its last south beat
   triangle 300043 alone in its lane: first north beat 1174 cycles after its last south beat
   triangle 300045 alone in its lane: first north beat 1174 cycles after its last south beat

The mutant check caught number 25 with the mixed run of the design's own bench.
Its repeated run gives:

.. code-block:: text

   triangle 300045 alone in its lane: first north beat 1180 cycles after its last south beat
   ERROR at 7754.516 ns, cycle 8146: triangle 300045 alone in its lane took 1180 cycles to its first north beat, more than 1174
   BENCH FAIL 1 errors in mixed

Number 17 is still caught only by the extra bench's gate check, and numbers 94
and 99 change no output, as run 007 found. The twelve runs took 3.2 s of
simulation (30 s with the build).

What was not run
----------------

Coverage, the gate-level simulations and the rest of sign-off were not run
after the change. The bound holds only for a triangle that starts an idle lane
with the packer free, which the mixed case sets up by the dispatch rule and
the gaps. A change of the dispatch, the ingest buffers or the packer's latency
moves the figure and must update it. Only lane 2 carries mutant 25, and only
three lanes were simulated.
