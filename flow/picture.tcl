# Picture of the placed or the routed design

source flow/settings.tcl
source flow/cells.tcl
foreach file [cell_lef_files] {
  read_lef $file
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Cells and macros, without the M8 and M9 mesh
set hidden {M8 M9 V7 V8}

# Routed wires
# At 1600 px the wires of M1 to M5 cover every cell, so a routed design shows
# only the long routes on M6 and M7 over its cells and macros.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    lappend hidden M1 M2 M3 M4 M5 V0 V1 V2 V3 V4 V5 V6
    break
  }
}

set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$options \
  $::env(IMAGE_FILE)
