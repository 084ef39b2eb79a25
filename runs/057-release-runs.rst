Release runs of every configuration
===================================

Each configuration's release target ran on a clean clone, with sign-off's
release bars: ``make release-a`` and ``make release-b`` at commit 85e86a0,
``make release-1150`` and ``make release-a1`` at commit d928006. The two
commits differ only in the integration notes. Each target builds its layout
from the committed files, rebuilds the views and compares them with the
committed ones, runs the whole sign-off run and then every own check and
equivalence proof of its configuration.

Results
-------

======================================  ================  ================  ================  ================
figure (sign-off, release run)          revision A        revision B        grade             revision A1
======================================  ================  ================  ================  ================
verdict                                 SIGNOFF PASS      SIGNOFF FAIL (2)  SIGNOFF PASS      SIGNOFF PASS
checks passed                           29                29                29                30
setup at SS, ps (952 / 869 ps)          +22.9             +19.1             +16.0             +22.9
hold at FF, ps                          +8.9              +8.4              +7.8              +8.9
clock skew / port skew, ps              32.0 / 12.3       35.3 / 13.3       30.4 / 9.9        32.1 / 12.3
worst slew at SS, ps (320)              217.6             217.4             221.3             296.8 (1)
workload power at TT, mW                73.48             72.42             78.82             73.48
static IR drop                          0.87%             0.95%             0.98%             0.87%
DRC windows drawn, violations           92 of 459, 0      81 of 405, 0      92 of 459, 0      92 of 459, 0
mutants, all / control                  100% / 90%        100% / 90%        100% / 90%        100% / 90%
own checks and proofs                   all passed        all passed        all passed        all passed
wall time                               1 h 14 min        50 min            1 h 14 min        53 min
======================================  ================  ================  ================  ================

(1) on ``spare_4_oai21/B``, an input of a spare gate that revision A1's ECO
uses. Revision A's worst pin is a register clock gate's SE pin (run 055),
revision B's a scan flop's SE pin on ``scan_en``'s tree (run 058); the
grade's was not looked up.

(2) 29 checks passed, and the record check failed on one figure alone
(run 058 is revision B's release run against the figure recorded here):
the routed wire length, 807,196 um, lies 2.01% under the 823,769 um that
runs/signoff.csv held for revision B's layout of run 054, against the
check's 2%. Revision B's layout changed in run 056, so the figure was
recorded again from it (``signoff run signoff/parowan_dme_revb.toml --only
routing --record``, on the same layout: the final DEFs of the release clone
and the development checkout are byte for byte the same). Every other
recorded figure lay within 2% (setup +19.1 against +29.4 ps recorded, power
72.42 against 72.92 mW).

Revision A, the grade and revision A1 are the layouts of run 054, and
revision A's figures equal those of its release run in run 055. Revision B
is the layout of run 056.

Sign-off's lock check found no locked limits beside the clean clones and
was not applicable there. ``signoff run CONFIG --only lock`` in the
development checkout, where they stand, passed for all four configurations.

Memory
------

The first two release runs of revision B were stopped by the kernel, which
ran out of memory while another sign-off run was going. A sign-off process
holds 12 to 15 GB from its timing checks to its end, and its timing and
power sessions add 10 to 25 GB while they run. With revisions A and B side by
side the machine's use reached 37 GB and B's process was killed at the end of
its timing checks. With revision B beside the grade's last checks and
revision A1's synthesis it reached 45.8 GB and B was killed in its power
check. Each time every check before the stop had passed. The third run,
alone, is the one in the table. Sign-off runs therefore go one at a time
on this machine, as the Makefile says.
