Equivalence with the reference's unknowns free
==============================================

The equivalence job of the flow reads an x of the reference as don't-care,
because fifteen array reads of the lane can index past the array's end (the
specification, section Array reads at the index bounds). Run 014 showed that
each index stays in range whenever its value is used, in every run of the
bench. The proof was then tried once more without the don't-care reading, on
the final netlist of layout r020 (logic equal to every later layout of the
frozen RTL), with the same reference and hints as the flow's job.

``make equiv-free-x`` runs it with six threads (the flow's job has eight on
a budget of 900 s) and a budget of 5,400 s. The job is otherwise the flow's,
with scan_en and test_mode held at 0. Its options and the tool's messages
are in ``tools/README.rst`` and ``tools/logs/equiv_free_x.txt``.

=====  ============================  ========  ==============================================
try    change                        time      verdict
=====  ============================  ========  ==============================================
1      unknowns free, no reset       14 min    undecided, no relation found between the two
                                               netlists' registers; the tool asks for the reset
2      as 1, with rst_n = 0 named              refused, a reset needs its length in cycles
3      as 2, held for 4 cycles       59 min    undecided, the budget ran out at 3,564 s with
                                               no relation found
4      as 3, unset registers chosen  72 min    undecided, the budget ran out at 4,303 s with
       after reset, four threads               no relation found
=====  ============================  ========  ==============================================

In try 3, 26,153 registers found no partner, and 3,522 compare
points rested on them and were not compared in full. The tool suggested one
more setting for registers that the reset leaves unset.

Try 4 was run later on the same netlist (layout r024, whose logic is that of
r020), with ``EQUIV_UNSET=chosen_after_reset`` and the rest of try 3. It too
found no relation: 26,207 registers had no partner and 3,503 compare points
rested on them. The tool also listed the SRAM inputs among the points that
differ once registers are paired by name. An out-of-range read is one way
they can differ, since the reference's x must now match the netlist's value. Proving it
would need the index bounds of run 014 as an invariant, which the tool does
not take from the bench.

An undecided proof is not a pass. The proof without the don't-care reading
is therefore open. The flow's job (don't-care reading) passes in CI and in
the sign-off's own equiv and rtl checks, and what that reading leaves
unproved is in ``tools/README.rst``.
