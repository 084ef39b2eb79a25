Global-route overflow at its cause
==================================

Layout r018 ended global routing 15 tracks over the 20% reserve, on 15
single gcell edges, and 6 after the repair round. None was over the full
track capacity, and detailed routing closed with no violation. The run read the
congestion report, the placed cells around each edge and the wires of
layout r018 that cross the macro columns (a DEF trace of every signal net
through a vertical cut line), and found three causes.

- West of lane 1's column (x 166 to 181 um, y 56 to 73 um). Lane 2's buses
  to the shared units cross lane 1's macro column. Below the M6 over the
  macros, the only way through was the 3.4 um gap between lane 1's grid
  buffer and its first store, which carried 123 nets (M2 52, M4 48, M6 23).
  The gap between the two stores carried none.
- Over the lower edge-table bank (x 88 to 103 um, y 50 to 63 um). Wires
  from the bank channel to the lanes' edge units cross the bank, where M6
  is the only layer that runs east to west. The grid dropped a stack from
  every M9 strap onto every M4 supply pin of the SRAM, one every 0.768 um of
  each net, and their M6 pads closed about a third of M6's tracks over the
  macro: 138 nets crossed the bank's lowest 18.5 um, close to the reserve.
- The output buffer's pin channel (x 110 to 114 um), where the buffer's 256
  data pins leave vertically.

Experiments
-----------

Each was judged at global route on a copy of the flow, with the layout
tool at four threads (r018 repeats there exactly). Overflow is counted in
tracks over the reserve, first after the initial route and then after the
repair round, and setup is the flow's figure at SS after repair.

===  ===================================================  =======  ======  ========
run  change against r018                                  initial  repair  setup
===  ===================================================  =======  ======  ========
e0   none                                                 15       6       +23.6 ps
e1   SRAM stacks with two cut columns, not six            16       10      +27.2 ps
e2   6.48 um between every lane's macros, column          20       17      +18.0 ps
     centred again
e4   as e2 at 4.32 um                                     23       21      +18.2 ps
e5   6.48 um gaps, grid buffer kept where it was          20       14      +16.6 ps
e6   e5, and stacks on every third SRAM supply pin        7        5       +14.2 ps
e7   e6, one 8.64 um channel below each lane's first      2        2       +32.5 ps
     store, output channel 12.96 um
e8   e7 with placement density 0.60                       5        4       +18.9 ps
e9   e7 with stacks on every second pin                   4        3       +22.7 ps
e10  e7 with 6.48 um channel mouths                       8        8       +22.7 ps
e11  e7 with stacks on every fourth pin                   2        2       +22.8 ps
===  ===================================================  =======  ======  ========

Fewer cut columns (e1) freed M5 and M7 but not M6, and changed nothing.
Re-centring a taller column (e2, e4) moved the grid buffers south and put
the overflow under them, where the south band narrowed. Keeping the grid
buffers and opening one wide channel below the first store of each lane
(e7) cleared the area west of lane 1, and thinning the SRAM stacks (e6)
cleared the bank. A lower placement density spread the hot spots without
removing them (e8). e7 was laid out in full as r019 and committed
(4d5df47).

Sign-off of r019, and two corrections
-------------------------------------

The whole sign-off run of r019 failed two checks, and passed the other 27
(setup +29.8 ps, hold +9.5 ps, skew 27.4 ps, clock arrival 303 ps at SS)::

    FAIL  ir    drop/VDD: 2.1114 % (at most 2), 14.8 mV at g_lane[1].u_lane.g_store[0].u_store.u_macro
                drop/VSS: 2.592 % (at most 2), 18.1 mV at g_lane[1].u_lane.g_store[1].u_store.u_macro
    FAIL  drc   rule/M5.W.3: 18 of 'M5 horizontal width may not be an even integer multiple
                of its minimum width' at (148.77, 86.56) ... and 15 more

The candidate stores are 8.36 um wide and lie under only two straps of each
net, so a third of their stacks was too few. The stacks are now thinned only
in the edge-table banks, the output buffer and the grid buffers. Layout r020
(banks and output buffer only) then dropped 1.39% at sign-off, and r021
(grid buffers too) ended global routing 1 track over the reserve.

The M5.W.3 markers lay along the output buffer's east edge, which the wider
output channel had moved 0.13 um under an M9 strap. A strap that covers only
part of a macro's supply pins gets a stack of five cuts, whose M5 fill has a
forbidden width. The macro placement now also keeps the back edge's pin ends
between two straps, as it already kept the pin edge clear of them.
