# Clock insertion delay at the slow corner on the extracted layout
# Each register's latency is its clock arrival midway between the early and
# the late arrival, as sign-off counts it. The largest must stay within the
# limit; the SRAMs are macros, not registers.
# Environment: PLATFORM_DIR, DB_FILE, SPEF_FILE, LIMIT_PS, REPORT_FILE.

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
source flow/corners.tcl
read_db $::env(DB_FILE)
read_corner_parasitics $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
read_corner_parasitics $::env(SPEF_FILE)

set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "insertion_delay: cannot measure, no clock arrival at [get_full_name $pin]"
    exit 2
  }
  lappend latencies [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
if {![llength $latencies]} {
  puts "insertion_delay: cannot measure, no register clock pins"
  exit 2
}
set sorted [lsort -real -index 0 $latencies]
lassign [lindex $sorted end] largest largest_pin
lassign [lindex $sorted 0] smallest smallest_pin
set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]

set report [open $::env(REPORT_FILE) w]
puts $report [format "registers %d" [llength $latencies]]
puts $report [format "insertion_max_ps %.1f %s" $largest $largest_pin]
puts $report [format "insertion_min_ps %.1f %s" $smallest $smallest_pin]
puts $report [format "insertion_mean_ps %.1f" $mean]
close $report
puts [read [open $::env(REPORT_FILE)]]

if {$largest > $::env(LIMIT_PS)} {
  puts [format "insertion_delay: FAIL %.1f ps at %s, over the %s ps limit" $largest $largest_pin $::env(LIMIT_PS)]
  exit 1
}
puts [format "insertion_delay: PASS %.1f ps at most, limit %s ps" $largest $::env(LIMIT_PS)]
exit 0
