# Revision A1 layout settings, on top of revision A's

source flow/settings.tcl

# Routes of the changed nets
# They go no higher than M5, so that M7 and every mask above it stay as they
# are; M6 changes only where a changed net's old route reached it. Revision
# A1's 51 nets routed clean either way, with 998 um of wire up to M5 against
# 712 um up to M7.
set eco_top_routing_layer M5
