# Timing repair on the extracted routed database, then routing again

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(STAGE_DIR)/detail_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $fast_cells]
file mkdir $::env(STAGE_DIR)/reports

proc extracted_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_parasitics $spef
}

# Constraints on the routed clock
# The constraints take the port reference register from the clock arrivals,
# so each corner gets its parasitics first. Read the other way round, port
# paths came out up to 5 ps better than in sign-off's order. The second read
# makes the constraints' port loads count.
extracted_timing $::env(STAGE_DIR)/eco_before.spef
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
read_corner_parasitics $::env(STAGE_DIR)/eco_before.spef
puts "eco: before, setup [worst_slack -max] ps, TNS [total_negative_slack -max] ps, hold [worst_slack -min] ps"

# Repair round
# Only new and resized cells move; the rest keep their places and wires.
remove_fillers
global_route -start_incremental
with_case_ports_free repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_with_fast_cells -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental

detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement $fill_cells
check_placement
global_connect

write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def

# The router may move clock wires beside the nets that it lays again, so the
# constraints take their reference register afresh.
extracted_timing $::env(STAGE_DIR)/eco.spef
read_sdc constraints/parowan_dme.sdc
read_corner_parasitics $::env(STAGE_DIR)/eco.spef
puts "eco: after, setup [worst_slack -max] ps, TNS [total_negative_slack -max] ps, hold [worst_slack -min] ps"
