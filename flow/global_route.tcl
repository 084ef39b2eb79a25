# Global route and timing repair on its wires

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(STAGE_DIR)/cts.odb

# The router takes the clock nets from the constraints.
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $fast_cells]
file mkdir $::env(STAGE_DIR)/reports

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -congestion_iterations $global_route_iterations -congestion_report_file $::env(STAGE_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Constraints on the estimated wires
# The constraints take the port reference register from the clock arrivals,
# so they are read again once each corner has the routes' estimate. The
# estimate after them makes their port loads count.
read_sdc constraints/parowan_dme.sdc
estimate_parasitics -global_routing
puts "global_route: before repair, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Repair on routed wires
global_route -start_incremental
with_case_ports_free repair_design
repair_timing -setup -skip_pin_swap
repair_with_fast_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
puts "global_route: after repair, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
puts "global_route: antenna violations [check_antennas]"

write_db $::env(STAGE_DIR)/global_route.odb
write_def $::env(STAGE_DIR)/global_route.def
