# Synthesis of an ECO's logic onto the spare cells' kinds
# Inputs come from the environment: DELTA_RTL, DELTA_TOP, DELTA_DIR,
# LIBERTY_FILES and SPARE_MASTERS.

set out_dir $::env(DELTA_DIR)
file mkdir $out_dir
set_thread_count 1

foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}

# Spare kinds only
set_dont_use *
unset_dont_use $::env(SPARE_MASTERS)

read_slang -top $::env(DELTA_TOP) $::env(DELTA_RTL)
link_design $::env(DELTA_TOP)
synthesize -goal area

write_netlist $out_dir/delta.v
report_cell_usage > $out_dir/cells.rpt
