# Timing and area at placement: slow corner, mode func, ideal clock

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/detail_place.odb
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# The unit of an instance, from its place in the hierarchy
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern unit} {{^g_lane\[([0-9]+)\]} dme_lane {^u_ingest} dme_ingest {^u_dispatch} dme_dispatch
                          {^u_edge_table} dme_edge_table {^u_packer} dme_packer} {
    if {[regexp $pattern $name -> lane]} {
      if {$unit eq "dme_lane"} {
        return "dme_lane $lane"
      }
      return $unit
    }
  }
  return parowan_dme
}

# Area and utilization
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [open $report_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_worst_ps %.1f" [worst_slack -min]]
puts $summary [format "cell_count %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.2f" $utilization]
close $summary

# Worst paths by unit
set paths [open $report_dir/worst_paths.txt w]
puts $paths [format "%-9s %-16s %-16s %-60s %s" slack_ps from_unit to_unit startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  puts $paths [format "%-9.1f %-16s %-16s %-60s %s" [sta::time_sta_ui [$path_end slack]] \
    [unit_of $start] [unit_of $end] $start $end]
}
close $paths

# Worst endpoint of each unit
set unit_worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [$path_end endpoint]]
  set unit [unit_of $end]
  if {![dict exists $unit_worst $unit]} {
    dict set unit_worst $unit [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end startpoint]] $end]
  }
}
set units [open $report_dir/unit_slack.txt w]
puts $units [format "%-16s %-9s %-60s %s" unit slack_ps startpoint endpoint]
dict for {unit worst} $unit_worst {
  lassign $worst slack start end
  puts $units [format "%-16s %-9.1f %-60s %s" $unit $slack $start $end]
}

# Worst path at each interface
foreach {label direction pattern} {south_in -from {s_data[*] s_valid} south_out -to s_ready
                                   north_in -from n_ready north_out -to {n_data[*] n_valid}
                                   west_in -from {rst_n test_mode scan_en scan_in[*]}} {
  set path_end [lindex [find_timing_paths -path_delay max $direction [get_ports $pattern]] 0]
  if {$path_end eq ""} {
    puts $units [format "%-16s %-9s" $label untimed]
    continue
  }
  puts $units [format "%-16s %-9.1f %-60s %s" $label [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $units

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold_paths.txt

# Congestion from a trial global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt

puts [read [open $report_dir/summary.txt]]
puts [read [open $report_dir/worst_paths.txt]]
puts [read [open $report_dir/unit_slack.txt]]
