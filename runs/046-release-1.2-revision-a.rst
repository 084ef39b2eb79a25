Release 1.2, revision A
=======================

After run 044, ``make release-a`` ran in the same clean clone of commit
124135a, with no DRC or other sign-off run beside it. It rebuilt revision A
from the committed files with this release's layout scripts, which give the
grade its SLVT settings and leave revision A's untouched.

::

    PASS  rebuilt      7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS parowan_dme: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: setup_slack_ns=0.026823 hold_slack_ns=0.008813 power_mw=70.1417 ir_drop_pct=0.844

The GDS has release 1.1's checksum,
331b9747747b5ca52f81999b533d50d44cd87a814d75e234aee14c8523ef49ff, its setup,
hold, power and IR drop figures equal run 038's, and the record check
passed. The equivalence proof and every own check of the target passed, the
self-tests among them (18 of 18, hand-off 8 of 8).

Revision B was not run again in this session: its run takes about an hour,
and the session's time was spent on the grade. Its GDS, rebuilt from the
same scripts in run 042, has release 1.1's checksum
(9e2e92938fd7253c07f812c70f0f2b1162d016287e5f7f4179a9e74011187c65), so
run 039 stands for it.
