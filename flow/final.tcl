# Final database, netlist, parasitics and reports

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(STAGE_DIR)/eco.odb
source $platform_dir/setRC.tcl
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

check_placement
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_corner_parasitics $::env(STAGE_DIR)/final.spef

# Constraints on the routed clock
# Each corner gets its parasitics before the constraints, which take the port
# reference register from the clock arrivals, as in sign-off. The second read
# makes the constraints' port loads count.
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
read_corner_parasitics $::env(STAGE_DIR)/final.spef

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

# Static IR drop estimate
# The kit gives M8 and M9 no resistance, so they take M7's 0.4 ohm a square,
# as sign-off does. Power is the slow corner's at the flow's default activity,
# and each SRAM draws the specification's 2 mW on top of its Liberty figure.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
foreach cell [get_cells -filter "is_macro"] {
  set watts [lindex [sta::instance_power $cell [sta::find_corner slow]] 3]
  set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$watts + $sram_power_mw / 1000.0}] -corner slow
}

# Bumps
# Each bump is a square pad, and every M9 strap of its net under the pad is
# fed at the pad's middle and near both of its ends, or at the strap's end
# where the pad reaches past it.
set die [$block getDieArea]
set pad_half [expr {$bump_size / 2.0}]
foreach {net volts first_row} [list VDD $supply_volts 0 VSS 0 1] {
  set straps {}
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box xMax] - [$box xMin]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set sources [open $report_dir/$net.vsrc w]
  for {set x $bump_first_x} {$x <= [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_first_y + $first_row * $bump_pitch / 2.0}]} {$y <= [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap centre width bottom top
        set reach [expr {$pad_half - $width / 2}]
        if {abs($centre - $x) > $reach} continue
        foreach dy [list [expr {-$reach}] 0 $reach] {
          set point [expr {min(max($y + $dy, $bottom + $width / 2), $top - $width / 2)}]
          puts $sources "$centre,$point,$width,$volts"
        }
      }
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -corner slow -vsrc $report_dir/$net.vsrc -voltage_file $report_dir/$net.voltage.csv

  set worst 0.0
  set voltages [open $report_dir/$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $voltages
  puts $summary [format "ir_drop_%s_pct %.2f" $net [expr {100.0 * $worst / $supply_volts}]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/final_hold_paths.txt
report_clock_skew > $report_dir/final_clock_skew.txt
report_clock_latency > $report_dir/final_clock_latency.txt
with_case_ports_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
}
puts [read [open $report_dir/final_summary.txt]]
