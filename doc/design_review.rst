Parowan-DME design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan followed. The
table keeps each finding with its failing case, its severity, the fix that the
specification carries, and the test or run that covers it. Bench runs are
named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With targets in row-major order the drain reads about 3.6 level-5
       targets a word and takes about 117 cycles, leaving 5 cycles of margin.
     - high
     - Targets are stored in read order, each edge in its own word-aligned
       region and the interior level by level, so level 5 is read in 93
       whole words.
     - ``workload`` (triangle_cycles), and the lane's assertion on the
       drain length in every run
   * - 2
     - An overlapped drain sends the next triangle's level-1 values to the
       edge table, so a neighbor locks onto values that the block never
       decodes to.
     - high
     - The winning shifts are copied at the format decision, and the next
       triangle starts its passes only after the drain has finished.
     - ``edges`` (back-to-back triangles in one lane with stored edges, each
       loader checked for a bit-exact decode)
   * - 3
     - With a three-state slot, a loader takes an older store's value when
       slots are reused while all are in flight, and a later store waits
       forever.
     - high
     - A full bit and two counts for each slot; a load waits for the store
       that it takes, and a store waits for every earlier store and every
       load dispatched ahead of it.
     - ``edges`` (strip with slot reuse, every lane busy), checked against
       the model
   * - 4
     - A load with no store ahead of it, or after a dropped store, holds its
       lane forever and six such loads stop the block.
     - high
     - Such a load finds the full bit clear, does not wait, and is encoded
       unlocked with status 3.
     - ``edges`` (load before its store, load after a refused store, then
       ordinary traffic)
   * - 5
     - The centre column with the output buffer above the banks is 11.8 um
       taller than revision B's core.
     - high
     - The output buffer sits beside the banks, and every macro lies inside
       revision B's core from the start.
     - the floorplan check in CI (``scripts/check_floorplan.py``)
   * - 6
     - A pairwise eight-way select costs 1,344 comparators over six lanes and
       pushes the block past what one sign-off level fits.
     - high
     - Pass A's best is found during pass B, and the one-cycle select
       compares five candidates, ten comparators a group.
     - the cell count of the trial synthesis and the placed timing of the
       select (runs/)
   * - 7
     - Empty 10 um pin channels take 8,700 um2 where only about 7,100 um2 are
       free at 63%.
     - high
     - Pin channels hold their SRAM's interface cells, and only their mouths
       get soft blockages.
     - placement density and global-route overflow of the first placed run
       (runs/)
   * - 8
     - A slot loaded exactly LANES triangles after its store stalls the lane
       for 30 read-modify-writes, about 225 cycles a triangle.
     - medium
     - A loaded edge replaces whole words of its region. The throughput
       figure is stated for loads at least LANES + 1 triangles after their
       store.
     - ``workload_shared`` (FIGURE triangle_cycles_shared)
   * - 9
     - Without a length field, the word after an unknown header is taken as
       a header.
     - medium
     - Every header carries its payload beat count; unknown packets are
       skipped by it and answered by an error block.
     - ``errors``
   * - 10
     - A slot without its corners lets a loader predict differently, no shift
       makes the edge exact, and W leaves with no flag.
     - medium
     - A slot holds all 33 values, the loaded corners become the anchors,
       and a header bit flags a kept format whose locked edge is not exact.
     - ``edges`` (mismatched corners, and two loaded edges that disagree on
       a corner)
   * - 11
     - The output buffer was said to hold 8 W blocks, which leaves no words
       for their headers.
     - low
     - The capacity is 7 W blocks with one header word each.
     - ``fill`` (n_ready held low until the block stops accepting)
   * - 12
     - A configuration enables D only, and a triangle loads an edge stored in
       W; no D shift makes it exact, and the old rule sends W.
     - medium
     - A disabled format is never sent; with one format enabled that one is
       sent, with its flags.
     - ``config`` (W to D only while a W edge waits for its neighbor)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - A
     - Four level-5 triangles in four lanes: T1 stores slot 7, T2 loads 7 and
       stores 3, T3 loads 3, T4 stores 3. T4 takes the packer and then waits
       for T3's load, which waits for T2's store, which needs the packer.
     - high
     - A lane asks for the packer only once every slot that it stores is
       free to be written.
     - ``edges`` (case a)
   * - B
     - With n_ready low, the next triangle in the lane overwrites the
       predictions and shifts that a stopped drain still needs.
     - high
     - The next triangle starts its passes only after the drain has
       finished, so nothing the drain reads can change.
     - ``fill`` (case b)
   * - C
     - A refused triangle that carried a load leaves the slot's next store
       waiting for a load that never happens.
     - high
     - A store waits only for loads actually dispatched; a refused
       triangle's loads have no effect.
     - ``edges`` (case c)
   * - D
     - With counts alone, a load after a dropped store locks to an older
       neighbor's edge or not depending on timing, and the counts drift.
     - high
     - The full bit, set by a store and cleared by a load or a refused
       store, decides at dispatch whether a load is matched.
     - ``edges`` (case d)
   * - E
     - Two loaded edges that disagree on a shared corner pass the exactness
       check, because anchors have no error sum.
     - medium
     - Each loaded edge's corner values are compared with the anchors used.
     - ``edges`` (case e)

SRAM clock gates
----------------

Release 1.1 put a clock gate in front of every SRAM clock pin (specification,
section Clocking). The change was read in the same way, by a reader who had
no part in it, with the wrappers, the tree stage and the bench's gate
checker. Cases worked without a fault: read data held over idle cycles, a
single-port read after a write, a candidate store's read of a word written
in the same cycle, the first cycle after reset, test mode and scan shift,
glitches on the enables, setup and hold of the enables at the gates, the
new mutant sites, and revision B's rebuilt tree.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - F
     - With the gate driving the 25 fF macro pin alone (over 80 ps at SS) and
       the branch taps still chosen for a 100 ps branch, five SRAMs were
       clocked 20 to 42 ps after their target, at or after the registers'
       mean, which costs hold at the SRAM inputs.
     - medium
     - A buffer after each gate drives the macro pin, the branch delay is
       150 ps, and the tree stage stops if an SRAM is clocked more than
       20 ps after its target.
     - the tree stage's log of every layout (run 037)
   * - G
     - The bench's rule that a gate must be idle at some time in a workload
       run applies to the first eight gate checkers. With 22 gates these are
       now SRAM gates and lane 0's, so an enable of lane 1's or lane 2's gate
       stuck high passes the workload run.
     - low
     - None in this release, because the testbench is locked. The checker
       still fails any gate whose clock runs while its enable is low. The
       rule should name every gate when the bench is next opened.
     - listed as a bench limitation (README, open items)

Speed grade 1150
----------------

Release 1.2 adds a 1.15 GHz grade of revision A (specification, section
Interface timing): revision A's netlist and floorplan, laid out for 869 ps
with SLVT cells on the paths that still fail after each LVT repair. The grade
was reviewed against the cases below on its final layout, with the layout
tool's timer one mode and corner a session (``make SPEED_GRADE=1150
path-classes``) and sign-off's timing. Cases worked without a fault: the
south capture at 65% of the shorter period and its fan-out to the three
lanes, hold at FF with SLVT cells on short paths, the SRAM clock gates'
enables at 869 ps, and scan shift with the grade's cells. The first layout of
the grade gave findings H to J.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - \-
     - The south budget leaves 869 - 565 - 30 = 274 ps inside the block, and
       the hold buffers that the 0 ps minimum input delay needs stand on the
       same path. The capture flops then feed the dispatch, which feeds three
       lanes.
     - none
     - None needed. ``s_data`` into ``u_ingest.capture_data`` is the grade's
       worst setup path at +19.0 ps (191.5 ps of cells, 0.6 ps of wire) with
       hold +36.7 ps at FF; ingest into dispatch +129.3 / +16.4 ps and
       dispatch into the lanes +136.0 / +19.9 ps (setup at SS / hold at FF).
     - run 042, its path classes and sign-off's timing; the release run
   * - \-
     - SLVT flops have a faster clock-to-output, so a scan link (QN straight
       into SI) or a short path could miss hold at FF.
     - none
     - None needed. The worst hold at FF is +9.0 ps in both modes, a scan
       link whose launch flop is SLVT; 19 of the 5,000 worst hold ends have
       an SLVT cell on their path. The 3,766 hold buffers are all LVT, and
       the clock gates stay LVT.
     - run 042, its path classes; sign-off hold at FF
   * - \-
     - Each SRAM gate is clocked ahead of the registers that drive its
       enable, so at 869 ps an enable launched late could miss the gate.
     - none
     - None needed. The 18 SRAM gates stay ICGx2 LVT; their enables have
       +103.4 ps of setup at SS and +87.1 ps of hold at FF.
     - run 042, its path classes
   * - \-
     - Mode shift with SLVT scan flops and SLVT cells on scan-port paths.
     - none
     - None needed. Setup at SS +3,215 ps, hold at FF +9.0 ps, and the 16
       chains trace and shift (``make SPEED_GRADE=1150 check-scan``, 25,001
       flops). As in revision A, ``scan_en`` is a constant in both modes, so
       its tree is not timed.
     - run 042; ``check-scan`` of the release run
   * - H
     - In the first layout the repair's step that sizes all cells together
       swapped 9,140 cells to SLVT, most of them on paths that met, and 745
       clock gates after the tree had been balanced.
     - medium
     - Every repair stays in LVT. After each setup repair of the tree,
       global-route and ECO stages, a swap repair frees SLVT for the paths
       that still fail, clock gates aside (commit f68a0d4). 3,386 cells
       (3.20%) are SLVT, and no clock gate.
     - run 042
   * - I
     - The layout tool's own IR estimate of the grade reads 2.03% (VDD) and
       2.12% (VSS), over the 2% limit, against 1.86% and 2.00% for revision A.
     - low
     - None in the layout. Sign-off's IR check, which feeds the grid at the
       bump points, is the limit's measure and reads 0.87% (6.06 mV, at lane
       1's grid SRAM), against 0.84% for revision A.
     - ``signoff run --only grid,ir`` on the grade's layout; the release run
   * - J
     - The class report's south fan-out class could only reach scan inputs,
       and its SLVT count left out the launch and capture registers. The
       grade's floorplan check built revision A's stages in revision A's
       own build folder, beside any other make there.
     - low
     - The fan-out is split into ingest to dispatch and dispatch to lanes on
       D pins, the count takes every instance of a path, and the floorplan
       check builds revision A's stages in the grade's own folder.
     - commits f68a0d4 and a0ad81b

Spare cells and revision A1
---------------------------

Release 1.3 places spare cells in every base layout (revisions A and B and
the 1.15 GHz grade) and adds revision A1, a metal-only ECO of revision A that
puts a block sequence number in bits 47:44 of every north block header
(specification, section Spare cells, and A1's own specification in
``eco/reva1/docs.patch``). The plan of the release was read for faults at
limits, errors and budgets before work began, which gave findings 13 to 17.
The cases in the rows marked with a dash were worked against the RTL patch,
the spare plan and the layouts of run 047, and none showed a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A level-5 triangle (tag T1) and then a packet of a bad type (tag T2):
       the error block leaves first and carries 0, and T1's block carries 1.
       The model is untimed and the order on the port is free, so its
       expected words can hold neither number, and the bench, which
       compares all 256 header bits of a block matched by tag, fails.
     - high
     - A1's patched copy of the bench leaves bits 47:44 out of the model
       compare and checks them against its own count of blocks taken since
       reset, restarting at each reset. It reads its cases from
       ``build/reva1/cases``, and ``tb/`` stays as it is.
     - A1's bench (``eco/reva1/bench.patch``): its twelve runs pass on the
       patched RTL and all twelve fail on revision A's RTL; the case
       ``sequence`` has 84 blocks, 24 of them error blocks, two wraps, a
       reset between blocks, a reset inside a block and one inside a
       header, under random ``n_ready`` (run 048)
   * - 14
     - A spare scan flop with SE and SI tied fails the floorplan check (SE
       does not come from ``scan_en``) and the chain check, one left off the
       chains fails as a scan flop on no chain, one with a tied clock stops
       the insertion-delay script, and a dont_touch flop stops the tree
       builder.
     - high
     - Spare flops are ordinary sinks of ``clk``, stitched into the chains
       like any flop, with only D tied. They are inserted after global
       placement and before scan stitching and are not dont_touch.
     - ``check-floorplan``, ``check-scan`` and ``check-insertion-delay`` of
       each base layout (run 047); ``[frozen]`` clock_tree of A1, 0 changes
       (run 048)
   * - 15
     - Spares at 1% of the cell area: run 038 projects revision B at
       62.72%, and 1% more cells gives 63.35%, over revision B's 63% and the
       projection check on revision A's layout. Inserting spares again in
       revision B would double them and fail ``[frozen]`` logic.
     - medium
     - The count follows from the spacing: 53 sets of 1.15 um2, 61.0 um2.
       Revision B inherits revision A's sets, which revision A placed for
       revision B's sites too, and moves only those that its cut displaces;
       it adds and removes none. The projection leaves out the tap cells of
       the rows that revision B cedes, which revision B replaces with its
       own.
     - ``check-spares``, ``check-layers`` (revision B projected at 62.96%)
       and ``check-revb-utilization`` (62.64%), run 047
   * - 16
     - The base layouts were to be released before the ECO had tried the
       spares. If the ECO then found them short, every base GDS would change
       and those release runs would be lost.
     - medium
     - The ECO was tried on each candidate base before any release run. The
       first try found the spares near the packer's write register 26 to
       43 um away and the change's setup at -144 ps, so the write register
       got four sets of its own (run 047). Each configuration keeps its own
       release target.
     - runs 047 and 048
   * - 17
     - A plain incremental route also moves neighbouring wires and clock
       trunks, so the changed windows spread, and rerouted clock trunks move
       hold on paths that no cell may now fix.
     - medium
     - The changed nets are routed in a scratch session in which every other
       net is special, with its wires as special wires, and their routes are
       spliced into the connected layout (``flow/reva1_route.tcl``,
       ``scripts/splice_routes.py``). The changed windows are listed from
       the DEFs (``scripts/changed_windows.py``).
     - ``[frozen]`` of A1: no cell added, removed, resized or moved, and
       the masks from V6 up unchanged; the routes stay on M2 to M5 (run 048)
   * - \-
     - The count takes four spare flops, each of which must keep its clock
       and scan connections while its D and QN take on the count.
     - none
     - None needed. The count runs on ``clk``, as the spare flops do, so the
       ECO moves D from the set's TIELOx1 to the next-state gate and adds
       the count's gates as loads of QN, whose net is also the chain's. No
       clock or scan net changes.
     - ``[frozen]`` clock_tree and ``check-reva1-scan`` (run 048)
   * - \-
     - Hold on the new short paths, where a metal-only ECO has no hold
       buffer to add: a count flop's QN through one gate to its own D, and
       QN through the merge's gates to ``wr_word_q[47:44]``.
     - none
     - None needed. The shortest new path, ``spare_7_flop`` through its own
       set's AOI21 to its D, holds +31.6 ps at FF; the merge into
       ``wr_word_q[47]`` holds +21.2 ps. Setup on the same ends is at least
       +99.8 ps at SS.
     - the layout tool's timer on A1's final layout (run 048); sign-off's
       slack check
   * - \-
     - The merge ends at the D pins of ``wr_word_q[47:44]`` beside the output
       buffer's pin edge, a channel that runs 018 and 037 found congested.
     - none
     - None needed. The four sets of the write register stand 12 to 19 um north of
       those pins, and the route of the 52 changed nets, with every other
       wire held, ended with no violation on M2 to M5.
     - the route stage of run 048
   * - \-
     - Tie cells when a spare is used: the ECO takes inputs off the set's
       TIELOx1 and TIEHIx1, and may take every load of one.
     - none
     - None needed. ``[frozen]`` base_layers holds every cell, so no tie cell
       goes. A tie keeps the loads that the ECO leaves it, among them the
       unused input of an AOI21 used as a NAND2 or of an OAI21 used as a
       NOR2, and the wires of every tie net that lost a load are routed
       again.
     - ``check-reva1-spares`` (no input left untied) and ``[frozen]``, run 048
   * - \-
     - The header's sequence count across back-pressure, an error block and
       a reset.
     - none
     - None needed. The count rises in the cycle of the header state, in
       which the header word is taken into the write register with the
       count in bits 47:44; an assertion in the packer holds every bench run
       to ``emit_ready`` being high then. Words held in the buffer while
       ``n_ready`` is low keep their numbers, an error block takes a number
       like any block, and reset clears the count with the buffer's
       pointers.
     - A1's bench, case ``sequence`` and the reset runs (run 048)
   * - K
     - The flow's constraints hold ``test_mode`` and ``scan_en`` constant by
       case analysis in mode func, so the layout tool's timer gives their
       trees no slew and its repair leaves them. Sign-off times those
       slews too: revision B's layout of release 1.3 has seven clock-gate
       SE pins at up to 326.5 ps and the grade's 17 pins at up to 406.9 ps,
       against 320 ps at SS, behind an INVx1 that setup repair put on the
       tree.
     - high
     - Fixed. Every ``repair_design`` runs with the case analysis lifted
       (``with_case_ports_free``), and the final stage's electrical report
       sees the trees: revision B's worst slew there is 212.2 ps and the
       grade's 218.9 ps.
     - runs 051 and 052 (the fault), 054 (the fix)

Dispatch and late-stage timing
------------------------------

The dispatch's lane choice changed to keep the south port fast at seven and
eight lanes (specification, sections Dispatch and Lane pipeline and
budget), and the late layout stages now time each corner on its own
parasitics. The cases below were worked against the RTL and the layouts of
runs 053 and 054.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - L
     - Level-5 triangles back to back at eight lanes: a payload written into
       a lane that is still encoding gets only its grid port's free cycles,
       and the lowest-free-lane rule nearly always picks such a lane in its
       lower levels or its drain, so the south port carries a triangle every
       192 cycles against 1,300 / 8 = 162.5 (211 against 185.7 at seven,
       264 against 260 at five).
     - high
     - Fixed. The dispatch takes an idle lane, then a lane in the passes of
       its last level, where the port is free three cycles in four, then any
       free lane: 160.7 cycles at eight lanes and 183.4 at seven. The lane
       times (1,264 and 1,269) and the idle-lane latency (1,174) stay.
     - ``make bench-lanes`` at eight and three lanes, in CI (run 053)
   * - \-
     - The same stream at three lanes, where a quiet lane is rarely free:
       the new rule must not lose the 422.1 cycles of the lowest-free-lane
       rule.
     - none
     - None needed: 421.9 cycles on the sustained case and 422.1 on the
       workload case.
     - ``make bench-lanes``; sign-off's bench (run 053)
   * - M
     - The ECO and final stages read the constraints before the parasitics,
       so the port reference register came from the unrouted clock, and
       read the SPEF once; port paths read up to 5 ps off sign-off's, more
       than the ECO stage's 3 ps reserve.
     - medium
     - Fixed. Each stage that times parasitics gives each corner its
       parasitics, reads the constraints and reads the parasitics again.
       The hand-off constraints are written one mode and corner a session,
       as sign-off picks the reference register.
     - run 054; the hand-off SDC check, equal to the flow's at SS, TT and
       FF
   * - N
     - Revision A1's four-bit count takes seven AOI21s, one a spare set, and
       the packer's write register had four sets, so the ECO reached sets
       30 um away and missed setup by 131 ps on the new layout.
     - high
     - Fixed. The write register gets seven sets; the ECO stays on them
       and holds +246.6 ps of setup and +15.0 ps of hold.
     - run 054
