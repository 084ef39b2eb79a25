Sign-off figures of revision B with spares
==========================================

``signoff run signoff/parowan_dme_revb.toml -j 4 --record --only bench,size,
placement,routing,power,slack,constrained,exceptions,clocks,electrical`` ran
on revision B's layout of run 047 and wrote its rows of ``runs/signoff.csv``.
Nine of the ten groups passed; the electrical check failed:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst clockgate$_41/SE 0.3265 ns (at most 0.32),
            clockgate$_40/SE 0.3264 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    figures: ... power_mw=69.754 setup_slack_ns=0.029428 hold_slack_ns=0.008588
    SIGNOFF FAIL parowan_dme-revb (not signed off): 9 passed; failed: electrical

The seven pins are SE pins of register clock gates on ``test_mode``'s
buffer tree, 2% over sign-off's 320 ps at SS. The layout tool's own report
of the same layout (``final_electrical.txt``) finds no violation: its timer
and extraction read those slews under the limit, so its repair left them.
Revision B's layout of release 1.1 passed. The flow's constraints hold
``test_mode`` at 0 by case analysis, so the layout tool gives its tree no
slew and its repair never sees it (run 052, where the grade fails the same
way). The fix, repairing slew on the mode pins' trees without the case
analysis, changes every layout, and is left for the release session.

Revision B's figures beside revision A's (run 049): setup +29.4 ps against
+30.5 ps, hold +8.6 ps against +8.4 ps, 69.75 mW against 69.70 mW.
