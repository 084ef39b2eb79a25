# Worst setup or hold path of each class of the design, with its cell and
# wire delay, on the routed layout at one corner and mode, in a session of
# its own
# Environment: PLATFORM_DIR, DB_FILE, SPEF_FILE, SIGNOFF_MODE, CORNER, CHECK
# (setup or hold), PATH_COUNT, RESULT_FILE; SPEED_GRADE for the constraints.

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
set corner $::env(CORNER)
set delay [dict get {setup max hold min} $::env(CHECK)]
source flow/cells.tcl
foreach file [cell_liberty_files $corner] {
  read_liberty $file
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
read_spef $::env(SPEF_FILE)

# Classes by their ends
# Each is a list of -from, -through or -to options for find_timing_paths.
proc flop_pins {pattern pin} {
  return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == $pin"]
}
set macros [get_cells -filter "ref_name =~ fake*"]
set classes [list \
  south_data [list -from [get_ports {s_data[*] s_valid}]] \
  south_reset [list -from [get_ports rst_n] -to [get_cells {u_ingest.*}]] \
  west_reset [list -from [get_ports rst_n]] \
  south_ready [list -to [get_ports s_ready]] \
  north_data [list -to [get_ports {n_data[*] n_valid}]] \
  north_ready [list -from [get_ports n_ready]] \
  pass_fifo_count [list -to [flop_pins {g_lane*.u_lane.u_pass.fifo_count*} D]] \
  grid_write_data [list -to [flop_pins {g_lane*.u_lane.grid_wdata*} D]] \
  fill_requant [list -to [concat [flop_pins {g_lane*.u_lane.u_fill.g_commit*.u_requant.*} D]]] \
  drain_requant [list -to [flop_pins {g_lane*.u_lane.u_drain.g_lane*.u_requant.*} D]] \
  south_to_dispatch [list -from [get_cells {u_ingest.*}] -to [flop_pins {u_dispatch.*} D]] \
  dispatch_to_lanes [list -from [get_cells {u_dispatch.*}] -to [flop_pins {g_lane*.u_lane.*} D]] \
  edge_table_to_lanes [list -from [get_cells {u_edge_table.*}] -to [get_cells {g_lane*.u_lane.*}]] \
  quantize [list -to [flop_pins {g_lane*.u_lane.u_pass.g_format*.u_quantizer.*} D]] \
  packer [list -from [get_cells {u_packer.*}] -to [flop_pins {u_packer.*} D]] \
  clock_gate_enable [list -to [get_pins -of_objects [get_cells -filter {ref_name =~ ICG*}] -filter {name == ENA}]] \
  sram_gate_enable [list -to [get_pins -of_objects [get_cells {*.u_clock_gate.u_icg *.u_read_gate.u_icg *.u_write_gate.u_icg}] -filter {name == ENA}]] \
  scan_links [list -to [get_pins -of_objects [get_cells -filter {ref_name =~ SDFH*}] -filter {name == SI}]] \
  sram_input [list -to [get_pins -of_objects $macros -filter {direction == input}]] \
  sram_output [list -from $macros] \
]

# Cell and wire delay along a path: a step between two pins of one cell is
# the cell's, any other step the wire's. The cell's share includes driving
# the wire's capacitance. The SLVT count takes every instance on the path,
# the launch and capture registers included.
proc path_delays {path_end} {
  set cell 0.0
  set wire 0.0
  set count 0
  set instances [dict create]
  set previous {}
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {![$pin is_top_level_port]} {
      set instance [get_cells -of_objects $pin]
      dict set instances [get_full_name $instance] [get_property $instance ref_name]
    }
    if {$previous ne {}} {
      lassign $previous last_pin last_arrival
      set step [expr {$arrival - $last_arrival}]
      if {![$pin is_top_level_port] && ![$last_pin is_top_level_port] &&
          [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $last_pin]]} {
        set cell [expr {$cell + $step}]
        incr count
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  set fast [llength [lsearch -all -glob [dict values $instances] *_SL]]
  return [list $cell $wire $count $fast]
}

proc clock_arrival {pin} {
  if {[$pin is_top_level_port]} {
    return -
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_clock]} {
      return [format %.1f [get_property $other arrival_max_rise]]
    }
  }
  return -
}

set result [open $::env(RESULT_FILE) w]
puts $result [join {class rank slack_ps failing_ends start end data_ps cell_ps wire_ps cells slvt_cells launch_clock_ps capture_clock_ps} \t]
proc write_path {class rank path_end failing} {
  global result
  lassign [path_delays $path_end] cell wire count fast
  set start [$path_end startpoint]
  set end [$path_end endpoint]
  set points [$path_end points]
  set data [expr {[sta::time_sta_ui [[lindex $points end] arrival]] - [sta::time_sta_ui [[lindex $points 0] arrival]]}]
  puts $result [join [list $class $rank [format %.1f [sta::time_sta_ui [$path_end slack]]] $failing \
    [get_full_name $start] [get_full_name $end] [format %.1f $data] [format %.1f $cell] [format %.1f $wire] $count $fast \
    [clock_arrival $start] [format %.1f [sta::time_sta_ui [$path_end target_clk_delay]]]] \t]
}

foreach {class options} $classes {
  if {[lsearch -exact $options {}] >= 0} {
    error "path_classes.tcl: class $class matches no pin"
  }
  set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "path_classes.tcl: no path in class $class"
  }
  set failing 0
  foreach path_end $ends {
    if {[sta::time_sta_ui [$path_end slack]] < 0} {
      incr failing
    }
  }
  write_path $class 1 [lindex $ends 0] $failing
  puts [format "path_classes: %-24s %8.1f ps, %d ends failing" $class [sta::time_sta_ui [[lindex $ends 0] slack]] $failing]
}

# The worst endpoints of the whole design
set ends [find_timing_paths -path_delay $delay -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach path_end $ends {
  write_path worst [incr rank] $path_end -
}

# Worst path through an SLVT cell, among the 5,000 worst ends
set through 0
set rank 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  if {[lindex [path_delays $path_end] 3] > 0} {
    incr through
    if {$rank == 0} {
      write_path through_slvt [incr rank] $path_end -
      puts [format "path_classes: %-24s %8.1f ps" through_slvt [sta::time_sta_ui [$path_end slack]]]
    }
  }
}
puts "path_classes: $through of the 5,000 worst ends have an SLVT cell on their worst path"

set all [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts [format "path_classes: worst %s %.1f ps, %d ends failing" $::env(CHECK) [worst_slack -$delay] [llength $all]]
close $result

# Every failing end, for counts by register
set failing [open $::env(RESULT_FILE).ends w]
foreach path_end $all {
  puts $failing "[get_full_name [$path_end endpoint]]\t[format %.1f [sta::time_sta_ui [$path_end slack]]]"
}
close $failing
