# Synthesis of parowan_dme at the slow corner
# Inputs come from the environment: RTL_FILES, LIBERTY_FILES, SYNTH_DIR, SDC_FILE, LANES.

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries, LVT cells first and macros last
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells without a scan twin
# Only DFFHQN has an SDFH twin, so every other register kind is barred; the
# clock gate named below stays free for inferred gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6p67DC_* ICGx8DC_*}

# Registers as written
# Registers stay one for one with the source, so that the sign-off register
# check can pair them without following merges.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top parowan_dme -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design parowan_dme
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates
# The instantiated gates include ones that are held open, which synthesis
# would otherwise drop.
set_dont_touch [get_cells -hierarchical *u_icg]
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8

# Stages and hints for the equivalence check
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist $out_dir/parowan_dme.v
write_register_record $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

# Cell counts
set counts [open $out_dir/counts.txt w]
puts $counts "cells [llength [get_cells *]]"
puts $counts "registers [llength [get_cells -filter {ref_name =~ DFF*}]]"
puts $counts "clock_gates [llength [get_cells -filter {ref_name =~ ICG*}]]"
puts $counts "macros [llength [get_cells -filter {is_macro == true}]]"
close $counts

# Equivalence job
set template [open tools/equiv.yaml]
set text [read $template]
close $template
set libraries [join [lmap file $::env(LIBERTY_FILES) {format '%s' $file}] ", "]
set job [open $out_dir/equiv.yaml w]
puts -nonewline $job [string map [list @LIBERTY_FILES@ $libraries @THREADS@ $::env(SYNTH_THREADS)] $text]
close $job
