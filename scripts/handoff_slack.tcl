# Worst setup and hold slack of the hand-off netlist and parasitics under one
# SDC, at one corner, in a session of its own
# Environment: PLATFORM_DIR, NETLIST_FILE, SPEF_FILE, SDC_FILE, CORNER (SS,
# TT or FF), RESULT_FILE; SIGNOFF_MODE for the flow's own SDC, which counts
# its port budgets from the built tree.

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
source flow/handoff_common.tcl
read_corner_liberty $::env(CORNER)
read_verilog $::env(NETLIST_FILE)
link_design parowan_dme
read_spef $::env(SPEF_FILE)

if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::clock_tree_built 1
}
puts "handoff_slack: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "handoff_slack: read"

# The second read makes the constraints' port loads count.
read_spef $::env(SPEF_FILE)

set result [open $::env(RESULT_FILE) w]
puts $result [format "setup_ps %.3f" [worst_slack -max]]
puts $result [format "hold_ps %.3f" [worst_slack -min]]
close $result
