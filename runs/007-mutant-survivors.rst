Mutant survivors answered
=========================

Run 005 left nine mutant survivors. New cases from the reference model now
catch five of them. The other four change no block on the north port, so no
test written from the specification can see them. The sign-off command was run
on design, bench, coverage and mutants at three lanes, with the RTL unchanged:

==========================  ======================  ======================
item                        run 005                 now
==========================  ======================  ======================
mutants, all                26 of 30 (86.7 %)       28 of 30 (93.3 %)
mutants, control            15 of 20 (75 %)         18 of 20 (90 %)
mutant check                618 s                   454 s
bench, twelve runs          0.63 s of simulation    1.06 s of simulation
                            (17 s with the build)   (18 s with the build)
coverage, lines             98.6 %                  98.6 %
coverage, branches          98.8 %                  98.8 %
==========================  ======================  ======================

The bench keeps its twelve runs, and two of its cases grew. The mixed case now
ends with a burst of 2 x LANES level-4 triangles with targets near 2047. Each
has a W vertex, at the winning shift 5, whose range clamp ``(2047 - p) >> s``
lies one step below the width clamp and costs more than half a step. The burst
starts with the lanes empty, so every lane gets two of them. The edges case
adds a sweep of all 128 slots and twelve rounds of a held load. In the sweep,
level-1 triangles store every slot, load it, store it again while the
triangle ahead may still be loading it, and load it once more. In a round,
lane 0 drains a triangle that stores three slots while its next triangle loads
them. The loaded words wait for the grid port until that drain has read its
last word, so the third load comes late, and the next store to its slot must
wait for it. That store sits in lane 1, or in lane 2 behind two long triangles
in lane 1, on each edge and in each grid slot of the lane. The edges run grew
from 26,356 to 65,865 cycles and the mixed run from 5,285 to 6,301.

===  ===================================================  ==============================================
no.  survivor in run 005                                  now
===  ===================================================  ==============================================
3    quantizer high clamp, ``room_up < code_max``,        caught by test=mixed: the clamp burst lowers
     bit 0 stuck at 1 (lane 1, W, shift 5)                W's shift-5 sum, and total W changes
9    scoreboard full bit, write condition inverted        caught by test=edges: the sweep's load of
     (slot 51)                                            slot 51 comes out unmatched
90   scoreboard pending count, load event condition       caught by test=edges: the sweep's second store
     inverted (slot 38)                                   to slot 38 waits for 15 loads and the
                                                          watchdog stops the run
98   lane ``stores_free``, ``wait_loads != 0`` stuck      caught by test=edges, round 1: the store is
     at 0 (lane 1, edge 1)                                written before the held load, which then
                                                          takes the wrong edge
110  lane wait count, load event slot compare stuck       caught by test=edges, round 9, in the same way
     at 1 (lane 2, edge 0)
17   clock gate test enable stuck at 1 (lane 1)           survives, power only
25   fill cache word, ``target_word[6]`` inverted         survives, timing only
     (lane 2)
94   pass A best sum, group-3 write enable of bit 13      survives, no output changes
     stuck at 1 (lane 0, D)
99   fill commit reset, constant bit inverted (lane 0)    survives, no output changes
===  ===================================================  ==============================================

Number 17 holds lane 1's clock gate open. The ``[[inserted]]`` table holds
``test_mode`` at 0, but the command sets aside only a mutant that shows when a
gate's test pin rises. This one raises the pin itself in mode func, so it
stays a survivor. An open gate only clocks the lane's registers while the lane
is idle, and every register there is loaded under its own valid flag or
enable, so the blocks and the port signals stay the same.

Number 25 compares the fill's cached target word with bit 6 inverted. Commit
reads never go past word 43 of a grid slot, so the cache never hits and every
commit reads its target word again. The blocks are the same. The lane loses a
few cycles a level-5 triangle: the workload took 11,967 cycles instead of
11,919, and its figure went from 437.8 to 439.9. That stays well within the
1,300-cycle lane budget, so only a cycle-exact timing reference could see it,
and the specification gives none.

Number 94 lets pass A's best of groups 0 to 2 write bit 13 of group 3's best
sum. Pass A finishes its groups in level order, so group 3's own best rewrites
the whole entry after them and before the pass-B select reads it. At level 1,
where group 3 is empty, the entry is never read.

Number 99 resets the fill's ``r_commit`` flag to 1. The flag is read only
together with ``r_valid``, which the same reset and start clear, and its copies
in the next two stages are read only with their own valid flags, so the wrong
value dies out in three cycles without effect.

The command's equivalence proofs of these four stopped at their 20 s limit
with no answer, which is expected at this design size. The held-load rounds
rest on lane timing: with either edge-slot mutant the store is written about
9 cycles before the held load, and without it about 21 cycles after. A change
of the lane's drain or load timing can move the rounds off the race, and the
mutant check would then show numbers 98 and 110 again. Only three lanes were
simulated.

Run 015 adds checks for numbers 17 and 25 in a bench with checkers bound
into the design: a clock gate that runs while its lane is idle, and a lane
that takes more than the measured cycles for a level-5 triangle. Each was
seen to fail on a hand-made copy of its mutant.
