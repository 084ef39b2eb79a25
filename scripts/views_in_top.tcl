# Port slacks of a top with two blocks, at one corner, in a session of its own
# Environment: PLATFORM_DIR, CORNER, BLOCK_VIEW (model or flat), TOP_NETLIST,
# TOP_NAME, TOP_SDC, INSTANCES, RESULT_FILE; BLOCK_LIBERTY for the model,
# BLOCK_NETLIST, BLOCK_SPEF and TOP_SPEF for the flat top. The design is
# linked from Liberty and Verilog alone, for timing only.

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
source flow/handoff_common.tcl
read_corner_liberty $::env(CORNER)

# Block view
puts "views_in_top: linking"
if {$::env(BLOCK_VIEW) eq "model"} {
  read_liberty $::env(BLOCK_LIBERTY)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)

# One extraction serves both instances. The nets driven from the top are
# read again at the top, because the instance reads leave them without wires.
proc read_flat_parasitics {} {
  foreach instance $::env(INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
  read_spef $::env(TOP_SPEF)
}
if {$::env(BLOCK_VIEW) eq "flat"} {
  read_flat_parasitics
  report_parasitic_annotation
}

puts "views_in_top: reading $::env(TOP_SDC)"
read_sdc $::env(TOP_SDC)
puts "views_in_top: read"

# The second read makes the constraints' port loads count.
if {$::env(BLOCK_VIEW) eq "flat"} {
  read_flat_parasitics
}

# The models hold the block's derates in every arc (doc/integration.rst), so
# the top's own derate is set to one on the block instances.
if {$::env(BLOCK_VIEW) eq "model"} {
  foreach edge {-early -late} {
    set_timing_derate -cell_delay $edge 1.0 [get_cells $::env(INSTANCES)]
    set_timing_derate -cell_check $edge 1.0 [get_cells $::env(INSTANCES)]
  }
}

# Slack of every top port, with the derates of the constraints and without
# them. The models hold the block's derates in every arc, so the figures
# without derates are for information only.
set result [open $::env(RESULT_FILE).partial w]
file delete $::env(RESULT_FILE).paths
foreach pass {derated underated} {
  if {$pass eq "underated"} {
    unset_timing_derate
  }
  foreach object [concat [all_inputs] [all_outputs]] {
    set port [get_full_name $object]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $object direction]

    # A port that reaches no register, such as a bus bit that the block
    # leaves open, gets slacks against a required time of zero.
    if {$direction eq "input"} {
      set ends [get_fanout -from $object -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $object -startpoints_only -flat]
    }
    if {[llength $ends] == 0} {
      puts $result [format "%s %s %s untimed untimed" $pass $direction $port]
      continue
    }
    puts $result [format "%s %s %s %s %s" $pass $direction $port \
      [get_property $object slack_max] [get_property $object slack_min]]
  }

  # Worst south and north paths of the first instance, to read beside the figures
  set instance [lindex $::env(INSTANCES) 0]
  foreach delay {max min} {
    report_checks -from [get_ports ${instance}_s_*] -path_delay $delay -fields {slew cap} -digits 2 \
      >> $::env(RESULT_FILE).paths
    report_checks -to [get_ports ${instance}_n_*] -path_delay $delay -fields {slew cap} -digits 2 \
      >> $::env(RESULT_FILE).paths
  }
}
puts $result "end"
close $result
file rename -force $::env(RESULT_FILE).partial $::env(RESULT_FILE)
