# Technology, cells and macros at the slow and fast corners
# The SRAMs have typical views alone, which serve both corners under the
# constraints' extra derate.

define_corners slow fast

source flow/cells.tcl
foreach file [cell_lef_files] {
  read_lef $file
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

foreach {corner tag} {slow SS fast FF} {
  foreach file [cell_liberty_files $tag] {
    read_liberty -corner $corner $file
  }
}

# Extracted parasitics into each corner
# The kit has one set of extraction rules, so the one file serves both
# corners, as it does in sign-off.
proc read_corner_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
