# Pins: south stream on the south edge, north stream on the north edge, reset and test on the west

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/macros.odb
read_sdc constraints/parowan_dme.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc ports_like {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  lsort -dictionary $found
}

set south [concat [ports_like s_valid] [ports_like s_ready] [ports_like s_data*]]
set north [concat [ports_like n_valid] [ports_like n_ready] [ports_like n_data*]]
set west [concat [ports_like clk] [ports_like rst_n] [ports_like test_mode] [ports_like scan_*]]

# West pins
# The west edge faces lane 0's SRAM column from the grid buffer up to the
# second store, so a pin there is 15 um or more of wire from the first cell
# that can stand near it. A timing model of the block lumps that wire into
# the pin's load, and the top's driver then sees it lumped where flat timing
# sees it behind its resistance: the models read the clock 2 to 7 ps late
# and the long scan inputs up to 8 ps off (run 030). The west pins therefore
# stand in the south-west corner, below the lowest macro on that edge, where
# rows reach the edge and each port gets a buffer beside its pin (flow/
# scan_stitch.tcl, and flow/cts.tcl for clk). They keep their order, south to
# north, on every west_pin_tracks-th M4 track. This is also in the southern
# 90% of the edge, which revision B keeps.
set core [$block getCoreArea]
set west_macro_bottom [expr {[$die yMax]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < $west_macro_reach * $dbu && [$box yMin] < $west_macro_bottom} {
    set west_macro_bottom [$box yMin]
  }
}
set layer [[ord::get_db_tech] findLayer $pin_hor_layer]
set grid [$block findTrackGrid $layer]
set tracks [lsort -integer -unique [$grid getGridY]]
set low [expr {[$core yMin] + $west_pin_margin * $dbu}]
set high [expr {$west_macro_bottom - ($macro_halo + $west_pin_margin) * $dbu}]
set slots {}
set count 0
foreach y $tracks {
  if {$y < $low || $y > $high} {
    continue
  }
  if {$count % $west_pin_tracks == 0} {
    lappend slots $y
  }
  incr count
}
if {[llength $slots] < [llength $west]} {
  error "pins.tcl: [llength $slots] west pin slots between [expr {double($low) / $dbu}] and [expr {double($high) / $dbu}] um for [llength $west] pins"
}
set pin_width [expr {[$layer getWidth]}]
set pin_length [expr {$west_pin_length * $dbu}]
foreach name $west y [lrange $slots 0 [expr {[llength $west] - 1}]] {
  place_pin -pin_name $name -layer $pin_hor_layer -location [list [expr {0.5 * $pin_length / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($pin_length) / $dbu}] [expr {double($pin_width) / $dbu}]]
}
puts [format "pins: %d west pins from %.3f to %.3f um, below the macro at %.3f um" [llength $west] \
  [expr {double([lindex $slots 0]) / $dbu}] [expr {double([lindex $slots [llength $west]-1]) / $dbu}] \
  [expr {double($west_macro_bottom) / $dbu}]]

# South and north
# Each interface keeps its pins together and in order. Revision B moves the
# north edge and keeps the order and spacing there; the others stay put.
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $south -group -order
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $north -group -order

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance $pin_min_distance \
  -corner_avoidance $pin_corner_avoidance -exclude right:* -exclude left:*

write_db $::env(STAGE_DIR)/pins.odb
write_def $::env(STAGE_DIR)/pins.def
