Revision A1: the sequence number in metal on revision A's spares
=================================================================

Revision A1 puts the block's sequence number in bits 47:44 of every north
block header. This run made it as a metal-only ECO on revision A's final
layout of run 047 (the layout scripts of commit 3515cb3; the ECO scripts of commit b871717), checked it, and took its first sign-off
figures.

The change
----------

The RTL patch (``eco/reva1/rtl.patch``) adds a 4-bit ``sequence_q`` to the
packer, cleared by reset and raised in the header state, and ORs it into
bits 47:44 of the header word. A first version raised the count in the
header state only when ``emit_ready`` was high. A k-induction proof of the
packer alone, run in a scratch folder while A1's bench was written and not
kept in the project, showed ``emit_ready`` always high there, so the term
was dropped and an assertion now holds every bench run to it. The term had
put the packer's late write-enable logic in front of the count (-144 ps at
SS in the first try of the ECO).

``eco/reva1/delta.sv`` writes the change on nets of the layout: the state
register's QN pins, the packer's reset flop, the four D nets of
``wr_word_q[47:44]`` and four spare flops. Synthesis maps it onto the spare
kinds: 26 gates (7 AOI21, 6 INV, 3 NAND2, 8 NOR2, 1 OAI21, 1 XOR2).
``scripts/eco_map.py`` puts them on spares of the sets nearest the write
register, letting an AOI21 or OAI21 stand for a NAND2, NOR2 or inverter, and
picks for each bound net the tap of its buffer tree nearest its new loads.
A net of five loads or more gets a spare buffer at the centre of its loads:
a first sign-off run found the header-state decode, a NOR2x1 driving seven
loads over five sets, at 335 ps of slew at SS against the 320 ps limit.

::

    spares 31, sets 7 (0, 1, 2, 3, 7, 29, 48), wire estimate 658.0 um
    by kind: aoi21 7, buf 1, flop 4, inv 4, nand2 4, nor2 6, oai21 4, xor2 1

Routing
-------

The 52 changed nets were routed in a scratch session read from the
connected DEF, in which every other net, 106,000 of them, was made special
with its wires as special wires, and their routes were spliced back. Routed
up to M7 they took 712 um and touched 13 masks; up to M5 they took 998 um,
also with no violation, and that is the route kept.

The layer XOR of the two GDS files (``scripts/gds_xor.py``) finds every cell
and every front-end layer equal, and 11 layers changed:

::

    19/0     M1 drawing                0.066
    20/0     M2 drawing                1.439
    21/0     V1 drawing                0.054
    25/0     V2 drawing                0.077
    30/0     M3 drawing                5.758
    35/0     V3 drawing                0.068
    40/0     M4 drawing                6.309
    45/0     V4 drawing                0.094
    50/0     M5 drawing                9.408
    55/0     V5 drawing                0.002
    60/0     M6 drawing                0.048

M1 changes under the new vias on cell pins. V5 and M6 change at one via
stack of ``spare_0_flop_qn``, a count flop's scan net, whose old route went
up to M6 and was routed again below it. V6, M7, V7, M8, V8 and M9 are
equal, and ``[frozen]`` layers holds them.

``scripts/changed_windows.py`` lists 39 DRC windows that hold a changed or
removed wire or a reconnected cell, in columns 7 to 14 and rows 4 to 13 of
the 27 x 17 grid (``runs/changed-windows-revision_a1.txt``). None of them has
been drawn yet (see below).

Checks
------

====================================  ================================================
check                                 result
====================================  ================================================
``[frozen]``                          base layers, pins, outline, pin order, clock tree
                                      and the held layers unchanged; 0 cells added,
                                      removed, resized or moved; 50 nets rerouted
equivalence with the patched RTL      equivalent in 43 s, with the four count flops
(``make reva1-equiv``)                renamed to the RTL's registers in the proof's copy
A1's bench on the patched RTL         12 of 12 runs pass (1.4 s); on revision A's RTL
                                      12 of 12 fail
ECO paths at SS / FF, flow's timer    setup +99.8 ps or more, hold +21.2 ps or more
whole layout, flow's timer            setup +26.3 ps at SS, hold +8.9 ps at FF
====================================  ================================================

Before the renames, the proof ended as exit 2 (no relation between the
registers found) with the reference's hints, with revision A's hints and with
the reset named (15 minutes); eqcheck pairs registers by name.

Views in a top
--------------

A1's views, built from the layout of run 050, pass ``make
check-views-in-top-revision_a1`` (models within 0.58 ps of flat timing,
hold at most 0.09 ps optimistic, both modes at SS, TT and FF) and ``make
check-placed-top-revision_a1`` (592 of 592 pins reached, no router
violation).

Not done in this run
--------------------

- DRC of A1's GDS beyond the sign-off run's own draw (run 050, which holds 6
  of the 39 changed windows): no further draw was mapped or run.

Weaknesses found
----------------

- No case of the base's bench cuts a north block at a reset: every reset of
  the cases ``reset`` and ``reset_random`` lands between blocks. Only A1's
  ``sequence`` case cuts one.
- The base's case generator asks ``random_start_case`` for an access held
  through its first reset, but the bench holds an access only when the next
  entry is a beat, so nothing is held there. The base's files stay as they
  are, so this is listed and not fixed.
- The spare check counts used spares in its spacing figure and does not
  trace a spare flop's CLK, SE and SI to ``clk``, ``scan_en`` and a chain;
  the floorplan and scan checks do that.
