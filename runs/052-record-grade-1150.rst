Sign-off figures of the 1.15 GHz grade with spares
==================================================

``signoff run signoff/parowan_dme_1150.toml -j 4 --record --only bench,size,
placement,routing,power,slack,constrained,exceptions,clocks,electrical`` ran
on the grade's layout of run 047 and wrote its rows of ``runs/signoff.csv``:
setup +13.4 ps at 869 ps, hold +8.5 ps, 75.39 mW (release 1.2: +13.9 ps,
+8.6 ps, 75.24 mW). Nine of the ten groups passed; the electrical check
failed:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 17 pins over; worst load_slew23944/A 0.4069 ns (at most 0.32),
            clockgate$_1/SE 0.4068 ns (at most 0.32)

The worst pin's net, ``net1030``, is driven by ``rebuffer1030``, an INVx1
that setup repair put on ``test_mode``'s tree, with 16 loads. The flow's
constraints hold ``test_mode`` at 0 by case analysis in mode func, so the
layout tool's timer gives that net no slew and its repair never sees it;
sign-off times the slew of constant nets too. Revision B's failure of run
051 lies on the same tree. Revision A and A1 pass.

The fix belongs in the flow's repair: time the mode pins' trees without the
case analysis when slew and capacitance are repaired. It changes every
layout, and is left for the release session.
