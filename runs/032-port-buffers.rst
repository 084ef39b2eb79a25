Port buffers at the pins, and timing models that agree with flat timing
=======================================================================

Run 030 found the timing models up to 7.1 ps (revision A) and 3.5 ps
(revision B) from flat timing in a top of two blocks, and the north
outputs' hold at FF up to 4.5 ps optimistic. It traced that to wires that
the models lump into a pin's load: 13.3 fF (A) and 7.2 fF (B) from the
``clk`` pin to the tree's root buffer and first SRAM tap, and up to 15 fF
from some scan inputs to their first cell. A timing model can only give a
pin one load, so the top's driver sees that wire lumped, while flat timing
sees it behind its resistance. The cause is in the layout, so it was fixed
there, and the model writer was changed for the derates.

Reading revision A's final SPEF (layout r024) showed where the wires came
from. The west pins stood on the west edge at 89 to 108 um, in front of
lane 0's SRAM column, where no cell can stand: the scan input and output
buffers that the scan stitching puts at each pin were legalized up to 80
um away, and repair then hung hold and rebuffering cells on the port nets.
``clk`` drove 104 um of wire to the tree's root buffer. Inputs that fed only
registers, and every output, had no port buffer at all; the north outputs
were driven from up to 40 um away (8 fF).

Changes to the layout scripts
-----------------------------

- ``flow/pins.tcl``: the west pins stand in the south-west corner, below
  the lowest macro on the west edge (lane 0's grid buffer at 17.28 um),
  on every sixth M4 track (0.288 um), from 2.700 to 12.780 um, in the same
  order. That is still in the southern 90% of the edge, which revision B
  keeps. South and north pins are placed as before.
- ``flow/scan_stitch.tcl``: every signal port gets a BUFx4 at its pin, with
  the port's net keeping its name and the pin's side, and the cells on the
  other side moved to a new net without bus brackets (a first try named
  them after the port, ``n_data[0]_port``, and a SPEF read under an
  instance path then missed 130 output nets). The buffers and the nets
  between them and their pins are dont-touch, so repair does not resize,
  remove or bypass them. ``flow/pin_buffers.tcl`` puts each west buffer in
  the row beside its pin, right after the row's end cap, and sets it FIRM.
  Without that, the legalizer moved ``rst_n``'s buffer 38 um along its row
  (4.3 fF), and the model read its hold 1.3 ps optimistic.
- ``flow/cts.tcl``: after the tree and the SRAM branches, a BUFx24 at the
  ``clk`` pin drives the old clock net (now ``clk_tree``), placed beside
  the pin in the same way. Wire repair then checks the trunk to the root.

Each input pin now sees one cell input and each output pin is driven from
beside it. The largest port net of revision A's final SPEF is 2.1 fF
(``s_ready``, whose buffer the legalizer put 15 um from its pin on the
south edge), the others 0.3 fF or less; ``clk`` is 2.4 fF at the pin of the
models, against 18.75 fF before. In revision B, whose north band is
narrower, the buffers of ``n_data[0]`` and ``n_data[1]`` ended 2.6 to 3.2 fF
from their pins.

The layout tool's own figures at the ECO stage, against layout r024 (A)
and run 025 (B):

===========================  ============  ============  ============  ============
figure                       A, r024       A, now        B, run 025    B, now
===========================  ============  ============  ============  ============
setup at SS                  +23.9 ps      +22.1 ps      (sign-off)    +17.6 ps
                                                         +35.1 ps
hold at FF                   +8.3 ps       +9.0 ps       (sign-off)    +6.9 ps
                                                         +8.8 ps
router violations            0             0             0             0
global-route overflow        2 tracks      26 tracks     3 tracks      37 tracks
(over the 20% reserve)
mean register latency, SS    292.5 ps      346.3 ps      285.7 ps      326.7 ps
===========================  ============  ============  ============  ============

The clock now enters in the south-west corner and through the port buffer,
so the tree is 40 to 55 ps longer; the own insertion check reads at most
364.4 ps (A) and 349.8 ps (B) at SS, against the limit of 380 ps. Every
other own check and self-test of both revisions passed on these layouts
(floorplan, scan chains, layers, SLVT share, utilization 62.45% and 62.14%
for revision B, reset, 18 of 18 and 14 of 14 self-test cases). No edge of the global route is over its full capacity. The global route's
congestion reports list the edges over the reserve: in both revisions most
of them lie along the west side of lane 1's store column (x = 198.4 to
198.9 um, y = 87 to 127 um), a few in the centre column, and none at the
pins. The placement moved there with the new cells; it was not studied
further, since the detailed router closed with no violation in both.

Timing models
-------------

The writer put the constraints' derates into the setup and hold arcs of
the inputs but wrote the clock-to-output arcs without them (in a session of
the block, ``n_data[0]``'s arcs matched the underated path, 261.9 ps late
and 250.0 ps early at FF, 40 ps clock slew and 4 fF, and not the derated
one, 275.0 and 237.5 ps). No single derate that a top applies to the model
as a whole can give the block's clock the early derate and its data the late
one inside an input's check arc, so a model without derates reads every
input 15 to 35 ps away from flat timing. The models therefore hold the
block's derates in every arc: ``scripts/derate_timing_model.py`` scales the
delay tables of the clock-to-output and clock tree arcs by the constraints'
global derates (early 0.95 for the early arc of each output, late 1.05 for
the late one), and a top sets its own derate to one on the block's
instances. Every delay path of the block runs through cells and nets that
carry that global derate.

The check
---------

``make check-views-in-top`` now times both modes, with each revision's
hand-off SDC of the mode (mode shift at 10 ns, with ``scan_en`` and
``test_mode`` held at 1), fails on any port whose worst setup or hold
slack differs from flat timing by more than 2 ps, and on any port whose
hold the model reads more than 0.5 ps better than flat timing, at every
corner. The tops are timed in the layout tool's timer. In standalone
OpenSTA the flat top in mode shift left every register behind a clock gate
unclocked, and with it the north outputs, which the model times; the
layout tool's timer clocks them (``tools/README.rst``).

Run on the views of this layout (working tree of this commit, before the
release runs; both checks PASS)::

    check_views_in_top: PASS, models within 2.0 ps of flat timing, and no hold
      more than 0.5 ps better, in mode func, shift at SS, TT, FF   (A and B)

Largest difference of a port's worst slack, model minus flat, over 1,650
port figures a mode and kind (positive: the model is optimistic):

========  =====  ====================================  ====================================
revision  mode   setup, least / most                   hold, least / most
========  =====  ====================================  ====================================
A         func   -0.81 (``scan_out[3]``, TT) /          -0.40 (``scan_out[10]``, TT) /
                 +0.57 (``rst_n``, SS)                  +0.14 (``scan_out[15]``, SS)
A         shift  -0.81 / +0.15 (``scan_in[0]``, SS)     -0.40 / +0.14
B         func   -0.82 (``scan_out[7]``, TT) /          -0.38 (``scan_out[6]``, TT) /
                 +0.41 (``rst_n``, SS)                  +0.16 (``n_data[21]``, SS)
B         shift  -0.82 / +0.15 (``s_data[64]``, SS)     -0.38 / +0.16
========  =====  ====================================  ====================================

A flat session took 8 to 17 s and a model session under 1 s; a revision
took about two minutes on four cores. The figures without the top's derates
are reported for information only: the models hold the block's derates, so
there they read 10 to 35 ps more pessimistic than flat timing.

The hand-off SDC of mode func first failed its own check on revision B:
setup at FF read 146.64 ps against the flow's 149.67 ps, 3.03 ps apart.
``flow/handoff_sdc.tcl`` read the SPEF once in its two-corner session, which
gave the parasitics to the slow corner alone. The fast corner's clock then
came out about 5 ps early, and the reference register, chosen near the mean
arrival at both corners, lay 4.3 ps off the fast corner's true mean. It now
reads the SPEF into each corner; with that, the two-corner session gave FF
hold 8.74 ps and setup 149.25 ps, as the one-corner sessions do.

Not run here: a top with wires of its own, and the block with other
derates than its constraints'.
