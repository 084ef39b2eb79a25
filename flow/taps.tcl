# Tap cells, with rows cut around the macros by their halo

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/pins.odb

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(STAGE_DIR)/taps.odb
write_def $::env(STAGE_DIR)/taps.def
