# Power grid: M1 and M2 rails, M8 and M9 mesh, stacked vias to the rails and the SRAM pins

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/taps.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# M8 and M9 stand above the signal layers; the rails reach M9 through stacked
# vias whose cuts are spread to the deck's V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $rail_cut_pitch

define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $rail_cut_pitch

pdngen

# M8 straps
# Built as a second grid, because M8 runs along the rails and a single build
# looks for rail vias to it and stops (PDN-0179).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -existing
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $mesh_cut_pitch
pdngen -skip_trim

write_db $::env(STAGE_DIR)/power.odb
write_def $::env(STAGE_DIR)/power.def
