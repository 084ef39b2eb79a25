The abstract in a placed top
============================

Until now the abstract LEF had only been held to the final DEF, and no top
had placed it or routed to it. ``make check-placed-top`` builds one top for
each revision with two blocks of that revision's abstract, as the GPU
carries two encoders of one revision, one in each builder. A top never
holds revision A and revision B together. Each block stands in a slot of
revision A's outline, as the integration notes ask of a top that may take
either revision, so both tops are 568.512 x 185.760 um with the blocks at
the same places. ``u_builder0`` is in the west slot and ``u_builder1`` in the
east slot, both in R0, with a 10.8 um margin on every side and a 21.6 um
channel between them.

Every block port has a top pin on its own layer, straight across the margin
from the block pin. The two ``clk`` pins share one top pin on the west edge,
as in the views-in-top check. The east block's west pins can't reach the
west edge, so their top pins lie on the south edge of the channel. The top
has no cells. Its supply is one 16 um Pad strap along each bump row of the
sign-off model (``bump_first_y``, ``bump_pitch`` and ``bump_size`` of
``flow/settings.tcl``), VDD and VSS in turn, which pdngen joins to every M9
strap of its net with V9 via arrays. Then the top is routed on M2 to M7
(``global_route``, ``detailed_route``). ``scripts/check_placed_top.py`` runs
``flow/placed_top.tcl`` in the layout tool and reads its log, the router's
violation report and the routed DEF. It fails when a block pin is not joined
to its top pin by routed metal, when metal lies within a block's outline
anywhere but on the net's own block pin, when the router leaves a violation
or overflow, when an M9 strap of a block gets no via of its own net, or when
the grid check of either net fails. A log, report or DEF that it can't read
makes it fail too, and so does a warning that it does not know.

The run used the views that ``make handoff`` built from the working tree at
commit a11910d, whose abstracts equal the committed ones, with
``TOOL_CPUS=8-9 TOOL_THREADS=2``. Lines of the layout log and of the check
(revision A; revision B gave the same router lines)::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    Total          4170599         18168            0.44%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 591
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

    pins: 592 of 592 block pins reached from outside the blocks and joined to 591 top pins
      (u_builder0 south 130, north 130, west 36; u_builder1 south 130, north 130, west 36)
    supply: u_builder0 VDD 65 of 65 straps fed (260 vias); u_builder0 VSS 64 of 64 straps fed (192 vias); ...
    check_placed_top: PASS

==============================  ==============  ==============
figure                          revision A      revision B
==============================  ==============  ==============
top nets routed                 591             591
global route overflow           0               0
router violations               0               0
block pins reached              592 of 592      592 of 592
signal wire length              10,675 um       14,925 um
VDD straps fed, vias a block    65 of 65, 260   65 of 65, 195
VSS straps fed, vias a block    64 of 64, 192   64 of 64, 192
layout session                  30 s, 206 MB    24 s, 214 MB
==============================  ==============  ==============

Revision B's north routes are 16.47 um longer each, which is the difference
in wire length. Its VDD straps end below the fourth VDD bump row, so
pdngen dropped that Pad strap and each VDD strap gets three via arrays, as
the bump table of the integration notes has it.

The abstract needs no change. Every signal pin lies inside the obstruction
that covers the whole outline on its own layer (M4 on the west edge, M5 on
the south and north edges), and the router still reaches each one from
outside the edge on that layer. Its stub ends 24 nm (west and south) or 42
to 44 nm (north) inside the edge, within the pin's 84 nm. The supply pins
lie under the M9 obstruction in the same way, and the V9 arrays that pdngen
lands on them give the router no violation. The self-test shows what a rebuilt
abstract must keep for this to hold:

============================  =====  ==============================================
case                          exit   what the check reported
============================  =====  ==============================================
good abstract                 0      PASS
``n_ready`` removed           1      the abstract has no pin n_ready
``n_ready`` 1 um inside the   1      4 router violations (shorts with the
north edge                           obstruction), ``n_ready`` joined only through
                                     metal over the block
``n_ready`` 0.012 um wide     1      the detailed route stopped (no access point),
                                     no block pin reached
VSS on M8 only                1      the grid failed (VSS blocked by the M9
                                     obstruction), 0 straps fed
log cut short                 2      the session did not reach its end
violation count set to 3      1      3 violations in the log, 0 in the report
violation report unreadable   2      unparsed violation
``clk`` left unrouted         1      u_builder0 clk (west) is not reached
============================  =====  ==============================================

So a pin must touch the block's edge and be at least the least width of its
layer, and the supply pins must stay on the top metal. ``make
check-placed-top`` took 55 s for both revisions and ``make
check-placed-top-selftest`` 75 s, in at most 308 MB, while another layout
run used eight other cores. Nearly all of a session is the detailed route.
Where the grid failed it took under a second, so the time most likely goes
to the supply's V9 arrays, whose full ones hold 1,958 cuts each.

Not run: the self-test on revision B's views, mode shift or any timing of
this top (``make check-views-in-top`` covers timing), antenna checks of the
top's wires, DRC or LVS of a merged top GDS, the IR drop of the top's Pad
straps, and blocks in any orientation but R0. The top's routes are short and
mostly straight, so a denser top that must turn into a pin was not tried.

On the views of the port-buffered layouts
-----------------------------------------

The west pins moved to the south-west corner in run 032, so the check was
run again on the views that commit cd48cbd builds (``make check-placed-top``
and ``make check-placed-top-selftest``, eight threads). Both revisions
passed with the same router figures: 591 nets routed, overflow 0, 0
violations in the log and the report, 592 of 592 block pins reached, and
every M9 strap of both blocks fed (260 and 192 vias a block in revision A,
195 and 192 in revision B). A layout session took 7 to 8 s. The self-test
ended 9 of 9 cases as expected.
