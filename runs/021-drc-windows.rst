DRC over more of the die
========================

Sign-off's drc check runs the deck on 92 of the die's 459 windows (a grid
of 27 x 17 windows, each a 27th of the width and a 17th of the height), and
``--seed`` draws another 92. To see which windows a seed draws, a run was
started for each of the seeds 1 to 30 on layout r024 and stopped once it had
cut its windows, and ``scripts/drc_windows.py`` mapped each window file onto
the grid. One run was stopped before it had cut them all, and the other 29
draws together held 379 of the 459 windows. The windows
that no draw held lie mostly over the SRAMs (the columns of the lanes'
macros at the die's east and west edges, the edge-table banks and the
output buffer), which have no layout in the GDS, but a few lie in the logic,
so those were simply not drawn in 29 tries.

Covering every drawn window would take about 20 seeds (a greedy choice over
the 29 draws), and each takes 13 to 25 minutes. The seeds that add the most
windows were run in full instead, on layout r024 (commit 081ed7f):

=======================  =========  ===========  ===========  =================
run                      windows    new windows  covered      violations
=======================  =========  ===========  ===========  =================
default draw (run 020)   92         92           92           none
seed 24                  92         74           166          none
seed 11                  92         57           223          none
seed 9                   92         42           265          none
=======================  =========  ===========  ===========  =================

Every run passed: no marker lay outside the rules that stock blocks also
break (about 80,000 to 81,000 such markers a run, in 19 or 20 rules, which the check
does not judge). The die is therefore checked on 265 of 459 windows. The
other 194 are not checked, among them every window that lies wholly over an
SRAM. ``make`` does not run these extra draws; the seeds and commands are
the ones above (``signoff run signoff/parowan_dme.toml --only drc --seed N``).

The windows checked, as column,row from the south-west corner, are listed
by::

    python3 scripts/drc_windows.py SIGNOFF_OUT/drc SEED24_OUT/drc SEED11_OUT/drc SEED9_OUT/drc --expect 92

The mapping script refuses a folder whose count of window files differs
from ``--expect`` and a folder in which two files fall on the same window;
both were seen to fail (exit 1) on a copy of seed 24's folder and on a
folder holding one window twice.
