# Worst setup and hold paths of the routed layout, one mode and one corner
# Environment: PLATFORM_DIR, DB_FILE, SPEF_FILE, SIGNOFF_MODE, CORNER (SS or FF),
# PATH_COUNT, REPORT_PREFIX.

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set path_count $::env(PATH_COUNT)
set prefix $::env(REPORT_PREFIX)

# One corner a session
# With both corners loaded, a single SPEF read leaves the fast corner's hold
# a few picoseconds off, so each corner is timed alone, as sign-off does.
source flow/cells.tcl
foreach file [cell_liberty_files $corner] {
  read_liberty $file
}
read_db $::env(DB_FILE)

# The SDC takes its port reference register from the clock arrivals, so the
# parasitics go in first. Read after the SDC alone, they moved setup at FF by
# 7 ps. The second read makes the SDC's port loads count.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
read_spef $::env(SPEF_FILE)

# Kind of a path's end
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    return macro
  }
  if {[string match ICG* [get_property $cell ref_name]]} {
    return clock_gate
  }
  return register
}

# Clock arrival at the register or macro that launches a path
proc launch_clock {pin delay} {
  if {[$pin is_top_level_port]} {
    return -
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return [format %.1f [get_property $other arrival_${delay}_rise]]
    }
  }
  return -
}

# Worst endpoints, one path each
set table [open $prefix.tsv w]
puts $table [join {check mode corner rank slack_ps role start start_kind end end_kind data_ps pins launch_clock_ps capture_clock_ps crpr_ps} \t]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] < $path_count} {
    error "worst_paths.tcl: [llength $ends] $check paths in mode $mode at $corner, $path_count asked for"
  }
  set rank 0
  foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    set points [$path_end points]
    set data [expr {[sta::time_sta_ui [[lindex $points end] arrival]] - [sta::time_sta_ui [[lindex $points 0] arrival]]}]
    puts $table [join [list $check $mode $corner [incr rank] [format %.1f [sta::time_sta_ui [$path_end slack]]] \
      [$path_end check_role] [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
      [format %.1f $data] [llength $points] [launch_clock $start $delay] \
      [format %.1f [sta::time_sta_ui [$path_end target_clk_delay]]] \
      [format %.1f [sta::time_sta_ui [$path_end check_crpr]]]] \t]
  }
  puts $table [join [list worst_$check $mode $corner 0 [format %.1f [worst_slack -$delay]]] \t]
  report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $prefix.$check.rpt
}
close $table

puts [format "worst_paths: mode %s corner %s setup %.1f ps hold %.1f ps" $mode $corner \
  [worst_slack -max] [worst_slack -min]]
