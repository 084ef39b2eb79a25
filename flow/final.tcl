# Final database, netlist, parasitics and reports

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(STAGE_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

check_placement
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef

# Area and counts
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $fill_cells} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set summary [open $report_dir/final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_worst_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "cell_count %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary

report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/final_hold_paths.txt
report_clock_skew > $report_dir/final_clock_skew.txt
report_clock_latency > $report_dir/final_clock_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
puts [read [open $report_dir/final_summary.txt]]
