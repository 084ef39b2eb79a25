# Port and hold figures of a routed layout with both corners loaded, as the
# ECO and final stages load them, with the constraints and the parasitics
# read in one of two orders:
#   ORDER=before  the constraints first, then the SPEF once with no corner
#                 (the stages' order before commit 7bfae8b)
#   ORDER=after   the SPEF into each corner, the constraints, the SPEF again
#                 (the stages' order since)
# Inputs: DB_FILE, SPEF_FILE, ORDER. Each figure is a line
# 'parasitics_order: ORDER NAME SLACK_PS ENDPOINT'; a figure with no path stops the
# session with exit code 1.

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(DB_FILE)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

set spef $::env(SPEF_FILE)
set order $::env(ORDER)
switch -- $order {
  before {
    read_sdc constraints/parowan_dme.sdc
    read_spef $spef
  }
  after {
    read_corner_parasitics $spef
    read_sdc constraints/parowan_dme.sdc
    read_corner_parasitics $spef
  }
  default {
    puts "parasitics_order: ORDER must be before or after, not '$order'"
    exit 2
  }
}

proc worst_ps {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [format "%.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set figures [list \
  setup_SS_all      [worst_ps max slow] \
  hold_FF_all       [worst_ps min fast] \
  setup_SS_inputs   [worst_ps max slow -from $inputs] \
  setup_SS_outputs  [worst_ps max slow -to $outputs] \
  hold_FF_inputs    [worst_ps min fast -from $inputs] \
  hold_FF_outputs   [worst_ps min fast -to $outputs] \
  setup_FF_inputs   [worst_ps max fast -from $inputs] \
  hold_SS_inputs    [worst_ps min slow -from $inputs]]
set status 0
foreach {name value} $figures {
  if {$value eq ""} {
    puts "parasitics_order: $order $name no path"
    set status 1
  } else {
    puts "parasitics_order: $order $name $value"
  }
}
exit $status
