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
set centre_masters {fakeram_256x128 fakeram7_64x256}
set revision_b_centre_drop 8.64
