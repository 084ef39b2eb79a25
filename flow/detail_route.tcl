# Detailed route and fill

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(STAGE_DIR)/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $::env(STAGE_DIR)/reports

detailed_route -output_drc $::env(STAGE_DIR)/reports/detail_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

filler_placement $fill_cells
check_placement
global_connect

write_db $::env(STAGE_DIR)/detail_route.odb
write_def $::env(STAGE_DIR)/detail_route.def
