# Revision B layout settings, on top of revision A's

source flow/settings.tcl

# Global placement
# Revision B packs the same cells into nine tenths of the rows, 64% of the
# free area at placement. A target of 0.66 spreads them nearly evenly, which
# halved the global-route overflow of 0.70 over three seeds for the same slack.
set revision_b_place_density 0.66

# Floorplan
# The edge banks and the output buffer move down by this much, in whole
# macro rows of 2.16 um, to widen the band between them and the new north edge.
# That band also holds the three lanes' edge staging registers and the edge
# table's write select, some 1,100 registers. A drop of 8.64 um left it 22.6 um
# deep, and the global route 17 tracks over the reserve there. At 12.96 um it
# is 27.0 um deep, and 32.4 um stay below the banks for the south port's logic.
set centre_masters {fakeram_256x128 fakeram7_64x256}
set revision_b_centre_drop 12.96

# The inner east lane's column moves down by this much, in whole macro rows,
# to widen the band above it, where the outer lane's drain wires cross it.
# Without the move, the global route ended 38 tracks over the reserve at the
# first route, 31 of them over that column's north store.
set revision_b_inner_lane_drop 12.96

# Soft blockage at the east edge bank's south-east corner during the
# incremental global placement, um west, east, south and north of the corner.
# It covers the hot spot of the global route there (x 100 to 108 um, y 27 to
# 48 um), where lane 0's load logic crowded beside the return bus.
set revision_b_corner_blockage {4.7 9.3 16.6 11.4}
