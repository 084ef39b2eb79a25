# Electrical repair and detailed placement

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/scan_stitch.odb
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $fast_cells]

estimate_parasitics -placement
with_case_ports_free repair_design

# Setup repair
# The late paths cross a lane's strip lengthwise, so sizing and buffering
# of their long wires is worth doing before the tree.
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

write_db $::env(STAGE_DIR)/detail_place.odb
write_def $::env(STAGE_DIR)/detail_place.def
