Revision B's global route
=========================

Run 054 left revision B's global route 38 tracks over the 20% reserve at the
first route and 30 after repair, against the target of 5. This run found
both causes, tried fixes at global route in scratch copies of the scripts,
and laid out revision B again with the ones kept. Revision A, the grade and
revision A1 are unchanged: revision A's spare stage gave the same database
byte for byte.

Causes
------

The congested edges of run 054 lay in two places.

Over lane 1's north store (x 198 to 205 um, y 111 to 135 um), M6 is the only
horizontal layer, with 4 to 6 tracks a cell edge after the reserve. Lane 2's
drain reads its own stores and grid buffer on the east and feeds the packer
and the edge staging on the west, so the placer puts it beside lane 1's
north store. In revision A it stands above that store (x 165 to 225 um,
y 120 to 165 um), in the 22.6 um band between the column and the core top.
Revision B's cut leaves that band 6.1 um deep, so the drain stood on both
sides of the store, and 358 nets with all their pins above y = 100 um
crossed lane 1's column against 208 in revision A, 132 of them the drain's.

South-east of the east edge bank (x 100 to 108 um, y 27 to 48 um), lane 0's
load registers (342 of them) and their logic crowded into the corner. They
take the banks' read data at the channel's south mouth, which they share
with lanes 1 and 2 further east, and write lane 0's grid buffer on the west,
so the placer kept them beside the mouth, where the return bus turns east.

Tries
-----

Each try ran revision B's floorplan, placement, tree and global route on
three threads from revision A's database of run 054, and was judged by the
tracks over the reserve at the first route and after repair, and by where
they lay.

====  ==============================================  ==========  =========================
try   change                                          tracks      result
====  ==============================================  ==========  =========================
1     lane 2's drain and its input cones (3,883       38          the placer pulled them
      cells) moved east of lane 1's stores before                 back west
      placement
2     lane 1's column 8.64 um lower                   20 / 18     store edges 30 -> 10
3     as 2, with the centre column 10.80 um lower     17 / 15     a spare set moved onto
      instead of 12.96                                            another (DPL-0033)
4     lane 1's column 12.96 um lower                  22 / 13     store edges 2
5     as 4, centre column 10.80 um lower              11 / 8      moves revision A's spare
                                                                  sets
6, 7  as 4, centre column 8.64 and 6.48 um lower      22 / 20,    the band above the banks
                                                      27 / 21     fills
8     as 5, soft blockage at the bank's corner        14 / 8      the hot spot moves east
9     as 5, lane 0's load registers padded            24 / 17     worse
10,   as 5 and 4, lane 0's load registers held        66 / 56,    the mouth's west side
11    west of the mouth                               90 / 68     fills
12    as 4, soft blockage at the bank's corner        9 / 9       kept
====  ==============================================  ==========  =========================

The centre column keeps its drop of 12.96 um, because revision A's spare
stage places its sets clear of revision B's macro places and would move
with it (try 5 gave 54 sets there against 55).

Kept
----

- Revision B moves every inner lane column, one with another lane's column
  beyond it on the same side of the centre (lane 1), down by 12.96 um. The
  band above it is then 19.0 um deep, and 2.16 um are left below its grid
  buffer.
- A soft blockage, from 4.7 um west to 9.3 um east of the east bank's
  south-east corner and from 16.6 um below to 11.4 um above it, holds
  during revision B's incremental global placement only.
- Revision B's spare stage holds the sets that keep their places first, and
  keeps a moved set clear of every placed set. Try 3 had put one set on
  another.
- Revision A's spare stage now reruns when revision B's settings change,
  since it reads them.

Results
-------

Revision B laid out with eight threads (scripts of the commit that adds
this record), flow figures and own checks:

======================================  ===============  ===============
figure                                  run 054          this run
======================================  ===============  ===============
global route, tracks over the reserve,  38 / 30          3 / 2
first route / after repair
setup at SS (flow)                      +24.7 ps         +12.7 ps
hold at FF (flow)                       +8.6 ps          +8.8 ps
utilization (own script)                62.79%           62.71%
cell area                               18,133.9 um2     18,112.3 um2
router violations                       0                0
insertion delay at SS, own check        304.1 ps         316.5 ps max,
                                                         299.9 ps mean
spare sets moved from revision A        5                6
equivalence                             proved           proved
======================================  ===============  ===============

Every own check of revision B passed (outline and pins, utilization,
layers, 16 scan chains shifted, insertion delay, SLVT 0%, spares, 14 of 14
self-test cases), and the bump feed points are unchanged. The remaining
tracks lie east of the bank's corner (x 118.6 um, y 27.4 um), in the band
above the banks (x 90 um, y 137 um) and south of bank 0 (x 58 um, y 8 um).
