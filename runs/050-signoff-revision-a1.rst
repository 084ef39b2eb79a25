First sign-off run of revision A1
=================================

``signoff run signoff/parowan_dme-reva1.toml -j 4 --record`` ran on A1's
layout of run 048, with the spare buffer (GDS sha256 fca8eb78...), from the
working tree of commit bb97571, in 49 minutes, with no other sign-off run on the machine. It wrote
A1's first rows of ``runs/signoff.csv``.

::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS parowan_dme-reva1: 30 passed; not applicable: antenna, levels, faults, record

=============================  ======================  ======================
figure                         revision A1             revision A (run 049)
=============================  ======================  ======================
setup / hold slack             +30.5 / +8.4 ps         +30.5 / +8.4 ps
clock arrival, SS              295.9 ps
clock skew / port skew         36.0 / 10.2 ps
power                          69.71 mW                69.70 mW
static IR drop                 1.11%
cells added, removed,          0, 0, 0, 0; 52 nets
resized, moved; rerouted       rerouted
DRC                            0 on 92 windows
coverage, lines / branches     98.6% / 98.8%
mutants, all / control         100.0% / 90.0%
=============================  ======================  ======================

The run's draw holds 6 of the 39 windows that the ECO changed (7,4 8,6 8,10
8,13 10,4 12,6), all clean. Revision A's mapped draws of release 1.1 suggest
seeds 1, 4, 6, 8, 3, 11 and 12 for 24 more; the draw on A1's GDS differed from
revision A's in one window of 92, so they must be mapped again on A1's GDS.
Nine changed windows (7,5 7,7 8,5 8,7 8,9 10,7 10,10 10,11 12,8) lie in no
draw mapped on revision A.

This is not a release run: its --record flag and the working tree of that
commit make it the record that A1's release run is compared with.
