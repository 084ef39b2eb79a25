Hand-off views in a top of two blocks
=====================================

Until now the hand-off views had only been checked one by one. ``make
check-views-in-top`` builds a top of two blocks on one clock port, with
every block port brought out and constrained by the hand-off SDC of mode
func, and times it at each corner twice: with the corner's timing model as
the block, and flat, with the hand-off netlist and SPEF under each
instance. It compares the worst setup and hold slack of each port group and
each port, with a tolerance of 2 ps (the limit of the hand-off SDC check).
It ran on the views that commit 30df662 builds, on three cores a
revision.

Reading the SPEF under each instance leaves the nets that the top drives,
the clock and every input, without their wires. In the first flat tops the
clock therefore arrived about 40 ps early at FF. The check now writes those
nets again at the top level from the same SPEF.

Largest difference of a group's worst slack, model minus flat, with the
SDC's derates (positive: the model is optimistic)::

    revision  corner  setup in  setup out  hold in  hold out
    A         SS      +5.3      -7.1       -6.8     +5.3
    A         TT      +4.9      -6.7       -6.4     +5.3
    A         FF      +4.0      -5.6       -5.3     +4.3
    B         SS      +1.0      -3.5       -2.6     +1.8
    B         TT      +1.3      -2.8       -2.4     +1.8
    B         FF      +1.7      -3.0       -2.5     +2.0

    check_views_in_top: FAIL, 39 misses, the first: SS derated hold n_* in:
      model 82.99 ps, flat 89.65 ps, worst difference -6.66 ps ... (revision A)
    check_views_in_top: FAIL, 24 misses, the first: SS derated hold n_* in:
      model 88.35 ps, flat 90.91 ps, worst difference -2.56 ps ... (revision B)

Every sign fits a block clock that the model takes 2 to 7 ps later than
flat timing does: inputs gain setup and lose hold, outputs the reverse. The
model gives ``clk`` one lumped load (17.8 fF in A, 11.7 fF in B), where flat
timing has the clock port's BUFx8 drive the pin's wire to the first tree
buffers (13.3 and 7.2 fF in the SPEF). With the clock port ideal
(``VIEWS_IN_TOP_CLOCK=ideal``), the groups agree as below, which points at
the clock pin. That is an inference from the two runs, not a traced path.

========  ======================  ===========  ==============================
revision  south and north groups  west groups  largest difference of a port
========  ======================  ===========  ==============================
A         1.5 ps                  4.3 ps       6.3 ps (``scan_in[4]``),
                                               3.4 ps (``s_valid``)
B         1.8 ps                  2.0 ps       8.6 ps (``scan_in[10]``)
========  ======================  ===========  ==============================

The scan inputs that stand out have long wires from their pins, which the
model lumps into the pin load as it does the clock's.

The check stays failing and is listed in ``signoff/pending``. For the top,
the north outputs' hold at FF reads 4.5 ps (A) and 2.1 ps (B) better in
the model than flat, against 9.5 and 9.3 ps of hold margin in the block,
so the integration notes ask the top to time those ports flat.

Without the SDC's derates the models read every input's setup and hold 10
to 35 ps more pessimistic than flat timing, while the outputs keep the
figures above: the input check arcs hold the 5% derate, and the
clock-to-output arcs don't. The integration notes said that the models hold
no derate, and now say this instead.

Clock-to-output arcs of all 129 north outputs order FF < TT < SS in both
revisions. The self-test (``make check-views-in-top-selftest``) gave the
check the SS model as the FF one, a north output's late and early arcs
moved by 20 ps, a truncated model, a model of another cell, missing flat
results and an SDC with an unknown port. All seven failed as expected on
both revisions, and the good FF model passed at a tolerance of 10 ps (8 of
8 cases). A flat session
took 458 to 504 s and about 2.9 GB, a model session 6 to 11 s.

Not run: mode shift, a top with wires of its own, and the abstract LEF and
supply in a placed top.
