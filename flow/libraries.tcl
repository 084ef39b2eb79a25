# Technology, cells and macros at the slow corner

source flow/cells.tcl
foreach file [cell_lef_files] {
  read_lef $file
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

foreach file [cell_liberty_files SS] {
  read_liberty $file
}
