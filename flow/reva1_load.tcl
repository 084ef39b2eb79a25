# Revision A1: the layout with the changed nets' routes spliced in, as a database

source flow/settings.tcl
source flow/libraries.tcl
read_def $::env(STAGE_DIR)/spliced.def
write_db $::env(STAGE_DIR)/eco.odb
