# Global placement, timing driven, with the scan flops in

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/scan.odb
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $::env(STAGE_DIR)/global_place.odb
write_def $::env(STAGE_DIR)/global_place.def
